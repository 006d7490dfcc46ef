.. The tables are the output of flow/analysis/bram_map.py --rst on routed.json of seed 1
   of the release 1.5 run at 653e162 (make -C flow/analysis bram-map), under a title.
   Regenerate them rather than edit them.

Block RAM map of the released seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every block RAM memory of the design with its DP16KD sites (row and column of the tile
grid, row 0 at the top) and the floorplan regions of ``flow/regions.csv`` that hold them, then
the DP16KD in each region of each block RAM row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Memory
     - DP16KD
     - Sites
     - Regions
   * - ``channel[0].path.base_filter``
     - ``u_horizontal.line_store``
     - 2
     - Y22: X28; Y46: X28
     - channel0, channel1
   * - ``channel[0].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_coarse``
     - 3
     - Y22: X40, X42, X44
     - channel0
   * - ``channel[0].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_fine``
     - 1
     - Y22: X46
     - channel0
   * - ``channel[0].path.base_filter``
     - ``u_reader.row_store``
     - 2
     - Y46: X35; Y82: X55
     - channel1, channel3
   * - ``channel[0].path.base_filter``
     - ``u_vertical.state``
     - 1
     - Y22: X69
     - channel0
   * - ``channel[0].path.base_filter``
     - ``u_vertical.vertical_table``
     - 3
     - Y22: X55; Y46: X37, X55
     - channel0, channel1
   * - ``channel[0].path.base_filter``
     - ``u_writer.row_store``
     - 1
     - Y22: X58
     - channel0
   * - ``channel[0].path.gamut_expansion``
     - ``g_reciprocal[0].u_rom.mem``
     - 1
     - Y22: X102
     - channel0
   * - ``channel[0].path.gamut_expansion``
     - ``g_reciprocal[1].u_rom.mem``
     - 1
     - Y70: X62
     - channel2
   * - ``channel[0].path.gamut_expansion``
     - ``g_transfer[0].u_rom.mem``
     - 3
     - Y22: X105, X114; Y46: X62
     - channel0, channel1
   * - ``channel[0].path.gamut_expansion``
     - ``g_transfer[1].u_rom.mem``
     - 3
     - Y22: X93, X98; Y46: X98
     - channel0, channel1
   * - ``channel[0].path.gamut_expansion``
     - ``g_transfer[2].u_rom.mem``
     - 3
     - Y22: X100; Y46: X105, X114
     - channel0, channel1
   * - ``channel[0].path.linear``
     - ``g_inverse[0].u_rom.mem``
     - 2
     - Y22: X26; Y70: X26
     - channel0, channel2
   * - ``channel[0].path.linear``
     - ``g_inverse[1].u_rom.mem``
     - 2
     - Y22: X91; Y46: X31
     - channel0, channel1
   * - ``channel[0].path.linear``
     - ``g_inverse[2].u_rom.mem``
     - 2
     - Y46: X58; Y70: X71
     - channel1, channel2
   * - ``channel[0].path.linear``
     - ``u_blue_products.mem``
     - 2
     - Y70: X55, X60
     - channel2
   * - ``channel[0].path.linear``
     - ``u_log.mem``
     - 1
     - Y22: X24
     - channel0
   * - ``channel[0].path.linear``
     - ``u_red_products.mem``
     - 2
     - Y70: X28, X42
     - channel2
   * - ``channel[0].path.statistics``
     - ``g_lane[0].memory``
     - 1
     - Y46: X73
     - channel1
   * - ``channel[0].path.statistics``
     - ``g_lane[1].memory``
     - 1
     - Y46: X19
     - channel1
   * - ``channel[0].path.statistics``
     - ``result``
     - 1
     - Y46: X53
     - channel1
   * - ``channel[0].path.tone_expansion``
     - ``g_pixel[0].g_half[0].memory``
     - 1
     - Y70: X24
     - channel2
   * - ``channel[0].path.tone_expansion``
     - ``g_pixel[0].g_half[1].memory``
     - 1
     - Y82: X24
     - channel3
   * - ``channel[0].path.tone_expansion``
     - ``g_pixel[1].g_half[0].memory``
     - 1
     - Y70: X37
     - channel2
   * - ``channel[0].path.tone_expansion``
     - ``g_pixel[1].g_half[1].memory``
     - 1
     - Y46: X87
     - channel1
   * - ``channel[0].path.tone_expansion``
     - ``u_exp2.mem``
     - 1
     - Y70: X35
     - channel2
   * - ``channel[0].path.tone_expansion``
     - ``u_rolloff.mem``
     - 1
     - Y70: X33
     - channel2
   * - ``channel[0].path.u_rgb_wait``
     - ``g_block.memory``
     - 3
     - Y22: X71; Y46: X17, X91
     - channel0, channel1
   * - ``channel[0].path.video_in``
     - ``fifo.memory``
     - 3
     - Y22: X15, X17, X19
     - channel0_fifo
   * - ``channel[1].path.base_filter``
     - ``u_horizontal.line_store``
     - 2
     - Y22: X53, X89
     - channel0
   * - ``channel[1].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_coarse``
     - 3
     - Y46: X40, X42, X44
     - channel1
   * - ``channel[1].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_fine``
     - 1
     - Y46: X46
     - channel1
   * - ``channel[1].path.base_filter``
     - ``u_reader.row_store``
     - 2
     - Y46: X33; Y82: X46
     - channel1, channel3
   * - ``channel[1].path.base_filter``
     - ``u_vertical.state``
     - 1
     - Y22: X37
     - channel0
   * - ``channel[1].path.base_filter``
     - ``u_vertical.vertical_table``
     - 3
     - Y22: X13, X51; Y70: X51
     - channel0, channel2, top
   * - ``channel[1].path.base_filter``
     - ``u_writer.row_store``
     - 1
     - Y22: X60
     - channel0
   * - ``channel[1].path.gamut_expansion``
     - ``g_reciprocal[0].u_rom.mem``
     - 1
     - Y70: X84
     - channel2
   * - ``channel[1].path.gamut_expansion``
     - ``g_reciprocal[1].u_rom.mem``
     - 1
     - Y46: X75
     - channel1
   * - ``channel[1].path.gamut_expansion``
     - ``g_transfer[0].u_rom.mem``
     - 3
     - Y70: X75; Y82: X75, X102
     - channel2, channel3
   * - ``channel[1].path.gamut_expansion``
     - ``g_transfer[1].u_rom.mem``
     - 3
     - Y70: X89, X91, X93
     - channel2
   * - ``channel[1].path.gamut_expansion``
     - ``g_transfer[2].u_rom.mem``
     - 3
     - Y70: X73, X87; Y82: X105
     - channel2, channel3
   * - ``channel[1].path.linear``
     - ``g_inverse[0].u_rom.mem``
     - 2
     - Y46: X15; Y70: X49
     - channel1, channel2
   * - ``channel[1].path.linear``
     - ``g_inverse[1].u_rom.mem``
     - 2
     - Y22: X35; Y70: X69
     - channel0, channel2
   * - ``channel[1].path.linear``
     - ``g_inverse[2].u_rom.mem``
     - 2
     - Y22: X10; Y46: X13
     - channel1, top
   * - ``channel[1].path.linear``
     - ``u_blue_products.mem``
     - 2
     - Y70: X17; Y82: X15
     - channel2, channel3
   * - ``channel[1].path.linear``
     - ``u_log.mem``
     - 1
     - Y70: X4
     - channel1
   * - ``channel[1].path.linear``
     - ``u_red_products.mem``
     - 2
     - Y22: X8; Y70: X31
     - channel2, top
   * - ``channel[1].path.statistics``
     - ``g_lane[0].memory``
     - 1
     - Y70: X58
     - channel2
   * - ``channel[1].path.statistics``
     - ``g_lane[1].memory``
     - 1
     - Y22: X31
     - channel0
   * - ``channel[1].path.statistics``
     - ``result``
     - 1
     - Y46: X26
     - channel1
   * - ``channel[1].path.tone_expansion``
     - ``g_pixel[0].g_half[0].memory``
     - 1
     - Y46: X22
     - channel1
   * - ``channel[1].path.tone_expansion``
     - ``g_pixel[0].g_half[1].memory``
     - 1
     - Y70: X19
     - channel2
   * - ``channel[1].path.tone_expansion``
     - ``g_pixel[1].g_half[0].memory``
     - 1
     - Y70: X13
     - channel2
   * - ``channel[1].path.tone_expansion``
     - ``g_pixel[1].g_half[1].memory``
     - 1
     - Y70: X15
     - channel2
   * - ``channel[1].path.tone_expansion``
     - ``u_exp2.mem``
     - 1
     - Y22: X49
     - channel0
   * - ``channel[1].path.tone_expansion``
     - ``u_rolloff.mem``
     - 1
     - Y46: X69
     - channel1
   * - ``channel[1].path.u_rgb_wait``
     - ``g_block.memory``
     - 3
     - Y22: X33; Y46: X24, X51
     - channel0, channel1
   * - ``channel[1].path.video_in``
     - ``fifo.memory``
     - 3
     - Y46: X4, X6, X8
     - channel1_fifo
   * - ``channel[2].path.base_filter``
     - ``u_horizontal.line_store``
     - 2
     - Y70: X96; Y82: X96
     - channel2, channel3
   * - ``channel[2].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_coarse``
     - 3
     - Y46: X78, X80, X82
     - channel1
   * - ``channel[2].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_fine``
     - 1
     - Y46: X84
     - channel1
   * - ``channel[2].path.base_filter``
     - ``u_reader.row_store``
     - 2
     - Y22: X73, X75
     - channel0
   * - ``channel[2].path.base_filter``
     - ``u_vertical.state``
     - 1
     - Y70: X109
     - channel2
   * - ``channel[2].path.base_filter``
     - ``u_vertical.vertical_table``
     - 3
     - Y46: X100, X102; Y82: X109
     - channel1, channel3
   * - ``channel[2].path.base_filter``
     - ``u_writer.row_store``
     - 1
     - Y22: X62
     - channel0
   * - ``channel[2].path.gamut_expansion``
     - ``g_reciprocal[0].u_rom.mem``
     - 1
     - Y70: X102
     - channel2
   * - ``channel[2].path.gamut_expansion``
     - ``g_reciprocal[1].u_rom.mem``
     - 1
     - Y46: X120
     - channel0
   * - ``channel[2].path.gamut_expansion``
     - ``g_transfer[0].u_rom.mem``
     - 3
     - Y46: X107, X109; Y82: X111
     - channel1, channel3
   * - ``channel[2].path.gamut_expansion``
     - ``g_transfer[1].u_rom.mem``
     - 3
     - Y22: X116, X118, X120
     - channel0
   * - ``channel[2].path.gamut_expansion``
     - ``g_transfer[2].u_rom.mem``
     - 3
     - Y22: X107, X109, X111
     - channel0
   * - ``channel[2].path.linear``
     - ``g_inverse[0].u_rom.mem``
     - 2
     - Y70: X64; Y82: X107
     - channel2, channel3
   * - ``channel[2].path.linear``
     - ``g_inverse[1].u_rom.mem``
     - 2
     - Y82: X42, X60
     - channel3
   * - ``channel[2].path.linear``
     - ``g_inverse[2].u_rom.mem``
     - 2
     - Y82: X49, X51
     - channel3
   * - ``channel[2].path.linear``
     - ``u_blue_products.mem``
     - 2
     - Y82: X28, X31
     - channel3
   * - ``channel[2].path.linear``
     - ``u_log.mem``
     - 1
     - Y70: X82
     - channel2
   * - ``channel[2].path.linear``
     - ``u_red_products.mem``
     - 2
     - Y82: X26, X37
     - channel3
   * - ``channel[2].path.statistics``
     - ``g_lane[0].memory``
     - 1
     - Y70: X46
     - channel2
   * - ``channel[2].path.statistics``
     - ``g_lane[1].memory``
     - 1
     - Y70: X40
     - channel2
   * - ``channel[2].path.statistics``
     - ``result``
     - 1
     - Y46: X60
     - channel1
   * - ``channel[2].path.tone_expansion``
     - ``g_pixel[0].g_half[0].memory``
     - 1
     - Y82: X69
     - channel3
   * - ``channel[2].path.tone_expansion``
     - ``g_pixel[0].g_half[1].memory``
     - 1
     - Y82: X64
     - channel3
   * - ``channel[2].path.tone_expansion``
     - ``g_pixel[1].g_half[0].memory``
     - 1
     - Y82: X82
     - channel3
   * - ``channel[2].path.tone_expansion``
     - ``g_pixel[1].g_half[1].memory``
     - 1
     - Y82: X80
     - channel3
   * - ``channel[2].path.tone_expansion``
     - ``u_exp2.mem``
     - 1
     - Y70: X80
     - channel2
   * - ``channel[2].path.tone_expansion``
     - ``u_rolloff.mem``
     - 1
     - Y82: X73
     - channel3
   * - ``channel[2].path.u_rgb_wait``
     - ``g_block.memory``
     - 3
     - Y82: X62, X91, X93
     - channel3
   * - ``channel[2].path.video_in``
     - ``fifo.memory``
     - 3
     - Y70: X6, X8, X10
     - channel2_fifo
   * - ``channel[3].path.base_filter``
     - ``u_horizontal.line_store``
     - 2
     - Y22: X87; Y46: X64
     - channel0, channel1
   * - ``channel[3].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_coarse``
     - 3
     - Y22: X78, X80, X82
     - channel0
   * - ``channel[3].path.base_filter``
     - ``u_horizontal.u_tables.phi_table_fine``
     - 1
     - Y22: X84
     - channel0
   * - ``channel[3].path.base_filter``
     - ``u_reader.row_store``
     - 2
     - Y70: X53; Y82: X53
     - channel2, channel3
   * - ``channel[3].path.base_filter``
     - ``u_vertical.state``
     - 1
     - Y46: X89
     - channel1
   * - ``channel[3].path.base_filter``
     - ``u_vertical.vertical_table``
     - 3
     - Y22: X96; Y46: X93, X96
     - channel0, channel1
   * - ``channel[3].path.base_filter``
     - ``u_writer.row_store``
     - 1
     - Y22: X64
     - channel0
   * - ``channel[3].path.gamut_expansion``
     - ``g_reciprocal[0].u_rom.mem``
     - 1
     - Y70: X114
     - channel2
   * - ``channel[3].path.gamut_expansion``
     - ``g_reciprocal[1].u_rom.mem``
     - 1
     - Y82: X114
     - channel3
   * - ``channel[3].path.gamut_expansion``
     - ``g_transfer[0].u_rom.mem``
     - 3
     - Y70: X105, X107, X116
     - channel2
   * - ``channel[3].path.gamut_expansion``
     - ``g_transfer[1].u_rom.mem``
     - 3
     - Y46: X118; Y70: X118, X120
     - channel0, channel2
   * - ``channel[3].path.gamut_expansion``
     - ``g_transfer[2].u_rom.mem``
     - 3
     - Y46: X111, X116; Y70: X111
     - channel0, channel1, channel2
   * - ``channel[3].path.linear``
     - ``g_inverse[0].u_rom.mem``
     - 2
     - Y82: X98, X100
     - channel3
   * - ``channel[3].path.linear``
     - ``g_inverse[1].u_rom.mem``
     - 2
     - Y82: X78, X84
     - channel3
   * - ``channel[3].path.linear``
     - ``g_inverse[2].u_rom.mem``
     - 2
     - Y82: X44, X58
     - channel3
   * - ``channel[3].path.linear``
     - ``u_blue_products.mem``
     - 2
     - Y82: X10, X13
     - channel3
   * - ``channel[3].path.linear``
     - ``u_log.mem``
     - 1
     - Y82: X22
     - channel3
   * - ``channel[3].path.linear``
     - ``u_red_products.mem``
     - 2
     - Y82: X19, X40
     - channel3
   * - ``channel[3].path.statistics``
     - ``g_lane[0].memory``
     - 1
     - Y70: X78
     - channel2
   * - ``channel[3].path.statistics``
     - ``g_lane[1].memory``
     - 1
     - Y46: X71
     - channel1
   * - ``channel[3].path.statistics``
     - ``result``
     - 1
     - Y82: X71
     - channel3
   * - ``channel[3].path.tone_expansion``
     - ``g_pixel[0].g_half[0].memory``
     - 1
     - Y82: X33
     - channel3
   * - ``channel[3].path.tone_expansion``
     - ``g_pixel[0].g_half[1].memory``
     - 1
     - Y82: X35
     - channel3
   * - ``channel[3].path.tone_expansion``
     - ``g_pixel[1].g_half[0].memory``
     - 1
     - Y70: X22
     - channel2
   * - ``channel[3].path.tone_expansion``
     - ``g_pixel[1].g_half[1].memory``
     - 1
     - Y82: X17
     - channel3
   * - ``channel[3].path.tone_expansion``
     - ``u_exp2.mem``
     - 1
     - Y82: X87
     - channel3
   * - ``channel[3].path.tone_expansion``
     - ``u_rolloff.mem``
     - 1
     - Y70: X44
     - channel2
   * - ``channel[3].path.u_rgb_wait``
     - ``g_block.memory``
     - 3
     - Y70: X98, X100; Y82: X89
     - channel2, channel3
   * - ``channel[3].path.video_in``
     - ``fifo.memory``
     - 3
     - Y82: X4, X6, X8
     - channel3_fifo
   * - ``host``
     - ``stats_ram``
     - 1
     - Y46: X49
     - channel1
   * - ``host``
     - ``u_rx.nibble[0].bits``
     - 1
     - Y46: X10
     - channel1
   * - ``host``
     - ``u_rx.nibble[1].bits``
     - 1
     - Y22: X22
     - channel0
   * - ``host``
     - ``u_rx.nibble[2].bits``
     - 1
     - Y22: X4
     - top
   * - ``host``
     - ``u_rx.nibble[3].bits``
     - 1
     - Y22: X6
     - top

.. list-table::
   :header-rows: 1

   * - Row
     - Region
     - DP16KD
   * - Y22
     - channel0
     - 44
   * - Y22
     - channel0_fifo
     - 3
   * - Y22
     - top
     - 5
   * - Y46
     - channel0
     - 3
   * - Y46
     - channel1
     - 46
   * - Y46
     - channel1_fifo
     - 3
   * - Y70
     - channel1
     - 1
   * - Y70
     - channel2
     - 48
   * - Y70
     - channel2_fifo
     - 3
   * - Y82
     - channel3
     - 46
   * - Y82
     - channel3_fifo
     - 3
