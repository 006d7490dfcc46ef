rtl/common/itm_pkg.sv
rtl/clock/cdc_sync.sv
rtl/base/base_pkg.sv
rtl/base/base_request_crossing.sv
rtl/base/base_carry_cell.sv
rtl/base/base_loop_adder.sv
rtl/base/base_weight_product.sv
rtl/base/base_recursion.sv
rtl/base/base_horizontal_tables.sv
rtl/base/base_table_copy.sv
rtl/base/base_horizontal.sv
rtl/base/base_vertical.sv
rtl/base/base_writer.sv
rtl/base/base_reader.sv
rtl/base/base_upsample.sv
rtl/base/base_layer.sv
