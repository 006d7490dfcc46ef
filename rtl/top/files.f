rtl/common/itm_pkg.sv
rtl/color/color_pkg.sv
rtl/base/base_pkg.sv
rtl/sdram/sdram_pkg.sv
rtl/clock/cdc_sync.sv
rtl/clock/reset_sync.sv
rtl/clock/clock_monitor.sv
rtl/clock/pll_video.sv
rtl/clock/pll_sdram.sv
rtl/clock/pll_host.sv
rtl/io/io_input_reg.sv
rtl/io/io_output_reg.sv
rtl/io/io_clock_out.sv
rtl/io/io_bidir_reg.sv
rtl/color/color_delay.sv
rtl/color/color_rom.sv
rtl/color/const_mult.sv
rtl/color/linearize.sv
rtl/color/stats.sv
rtl/color/tone.sv
rtl/color/gamut.sv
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
rtl/sdram/sdram_timer.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_arbiter.sv
rtl/sdram/sdram_engine.sv
rtl/sdram/sdram_regs.sv
rtl/sdram/sdram_ctrl.sv
rtl/host/host_crc.sv
rtl/host/event_cross.sv
rtl/host/reg_cdc.sv
rtl/host/host_bridge.sv
rtl/host/host_rx.sv
rtl/host/host_tx.sv
rtl/host/host_i2c.sv
rtl/host/host_link.sv
rtl/host/proc_regs.sv
rtl/video/vin_decode.sv
rtl/video/vin_regs.sv
rtl/video/vin_fifo.sv
rtl/video/vin_lock.sv
rtl/video/video_input.sv
rtl/video/ref_timing.sv
rtl/video/proc_raster.sv
rtl/video/video_output.sv
rtl/top/itm_channel.sv
rtl/top/itm_top.sv
