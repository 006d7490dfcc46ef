// DPI functions of the testbench's C++ side
package tb_dpi;

import "DPI-C" function void tb_setup(input int h_total, input int h_active, input int v_total, input int v_active,
                                      input int v_start);
import "DPI-C" function void tb_error(input string text);
import "DPI-C" function int tb_errors();
import "DPI-C" function void tb_print_errors();

import "DPI-C" function void tb_source_start(input int c, input real origin, input real period);
import "DPI-C" function void tb_source_period(input int c, input real time_now, input real period);
import "DPI-C" function int tb_source_word(input int c, input real time_now);
import "DPI-C" function void tb_source_blank(input int c, input real from_time, input real to_time);
import "DPI-C" function void tb_source_fault(input int c, input longint frame, input int line, input int sav,
                                             input int kind);
import "DPI-C" function int tb_source_faults(input int c, input int kind);
import "DPI-C" function void tb_source_patterns(input int c, input string text);
import "DPI-C" function longint tb_source_frame(input int c, input real time_now);

import "DPI-C" function void tb_output_word(input int c, input int word, input real time_now);
import "DPI-C" function void tb_reference_pulse(input real time_now);
import "DPI-C" function void tb_output_period(input real period);
import "DPI-C" function void tb_checker_relax(input int c, input int on);
import "DPI-C" function void tb_checker_processing_reset();
import "DPI-C" function void tb_checker_register(input int c, input int index, input int value);
import "DPI-C" function void tb_checker_register_bits(input int c, input int index, input int value, input int mask);
import "DPI-C" function void tb_checker_wrong();
import "DPI-C" function void tb_checker_fault(input int kind);
import "DPI-C" function void tb_checker_base_absent();
import "DPI-C" function void tb_checker_sdram_error(input int c, input int on);
import "DPI-C" function void tb_checker_loss_between_frames(input int c, input int on);
import "DPI-C" function void tb_checker_expect_commit(input int c, input int kind, input int table_id);
import "DPI-C" function int tb_checker_settle(input int c, input int taken);
import "DPI-C" function real tb_checker_commit_time(input int c);
import "DPI-C" function int tb_checker_count(input int c, input int what);
import "DPI-C" function int tb_checker_history_length(input int c);
import "DPI-C" function void tb_checker_print(input int c);
import "DPI-C" function longint tb_checker_sav_offset(input int c);
import "DPI-C" function longint tb_checker_latency(input int c);
import "DPI-C" function real tb_checker_first_picture_after(input int c, input real time_now);
import "DPI-C" function int tb_checker_history_count(input int c, input int from_index, input int letter);
import "DPI-C" function int tb_checker_history_letter(input int c, input int index);
import "DPI-C" function int tb_checker_setup(input int c, input int what);
import "DPI-C" function int tb_checker_level_code(input int c, input int level);
import "DPI-C" function int tb_checker_peak_pixel(input int c);
import "DPI-C" function int tb_checker_shown_y(input int c, input int pixel);
import "DPI-C" function int tb_checker_input_y(input int c, input int pixel);
import "DPI-C" function int tb_checker_model_level(input int c, input int pixel, input int rolled);
import "DPI-C" function int tb_checker_max_encoded(input int c);
import "DPI-C" function int tb_checker_differences(input int c, input int control);
import "DPI-C" function int tb_checker_rolloff_count(input int c);
import "DPI-C" function int tb_checker_range_differences(input int c, input int table_id);
import "DPI-C" function int tb_checker_logy(input int c, input int pixel);
import "DPI-C" function int tb_checker_reference_share(input int c, input int shown, output int worst);
import "DPI-C" function int tb_checker_base_word(input int c, input int index);
import "DPI-C" function int tb_checker_kind(input int c, input int index);
import "DPI-C" function int tb_checker_kinds(input int c, input int index);
import "DPI-C" function int tb_checker_frame_rolled(input int c, input int index);
import "DPI-C" function int tb_checker_ceiling_faults(input int c, input int what);
import "DPI-C" function int tb_sdram_check_base(input int c);

import "DPI-C" function void tb_sdram_write(input int bank, input int row, input int column, input int data,
                                            input int mask);
import "DPI-C" function int tb_sdram_read(input int bank, input int row, input int column);
import "DPI-C" function void tb_sdram_clear();

import "DPI-C" function int tb_host_write(input int address, input int data, input real time_now, input int spoil);
import "DPI-C" function int tb_host_read(input int address, input real time_now, input int spoil);
import "DPI-C" function int tb_table_size(input int table_id);
import "DPI-C" function int tb_table_first_break(input int table_id);
import "DPI-C" function int tb_table_entry(input int table_id, input int index);
import "DPI-C" function int tb_host_upload(input int c, input int kind, input int commit, input int table_id,
                                           input real time_now, input int cut_after, input int spoil);
import "DPI-C" function int tb_host_statistics(input int c, input real time_now);
import "DPI-C" function int tb_host_answered(input int tag);
import "DPI-C" function int tb_host_outcome(input int tag);
import "DPI-C" function int tb_host_data(input int tag);
import "DPI-C" function int tb_host_payload(input int tag, input int index);
import "DPI-C" function int tb_host_interrupts();
import "DPI-C" function int tb_host_interrupt(input int i);
import "DPI-C" function int tb_host_waiting();
import "DPI-C" function void tb_host_final();
import "DPI-C" function void tb_host_link_reset();

import "DPI-C" function int tb_bridge_ready();
import "DPI-C" function int tb_bridge_word();
import "DPI-C" function void tb_bridge_pop();
import "DPI-C" function void tb_bridge_receive(input int word, input real time_now);

endpackage
