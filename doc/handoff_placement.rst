.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 2 of the release 1.3 run at 947b1e1, under a title. Regenerate it rather than edit it.

Unit placement of the released seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - LUT4
     - Slices
     - FF
     - DP16KD
     - MULT18X18D
     - Box x0,y0,x1,y1
     - Centroid x,y
     - Region
     - Logic in region
     - DP16KD in region
     - MULT in region
   * - ``channel[0]``
     - channel 0
     - 14,365
     - 8,041
     - 13,859
     - 50
     - 36
     - 2,2,124,93
     - 62.9,34.4
     - channel0
     - 34.6%
     - 26/50
     - 18/36
   * - ``channel[0].path.video_in``
     - video input
     - 718
     - 418
     - 713
     - 3
     - 0
     - 9,2,64,65
     - 22.1,19.5
     - channel0
     - 42.6%
     - 3/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,143
     - 1,217
     - 2,461
     - 11
     - 0
     - 4,3,74,83
     - 32.9,45.2
     - channel0
     - 16.3%
     - 4/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 987
     - 582
     - 711
     - 3
     - 0
     - 27,68,116,92
     - 74.2,80.1
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 2,277
     - 1,331
     - 2,216
     - 13
     - 0
     - 19,3,86,76
     - 49.6,30.3
     - channel0
     - 45.2%
     - 9/13
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,620
     - 1,469
     - 2,067
     - 6
     - 10
     - 2,7,71,93
     - 18.3,60.7
     - channel0
     - 10.8%
     - 1/6
     - 6/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 4,806
     - 2,608
     - 5,223
     - 11
     - 26
     - 22,2,124,71
     - 103.2,13.8
     - channel0
     - 48.7%
     - 8/11
     - 12/26
   * - ``channel[0].path.video_out``
     - output timing
     - 541
     - 298
     - 300
     - 0
     - 0
     - 74,9,124,40
     - 107.2,26.9
     - channel0
     - 91.9%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 243
     - 164
     - 159
     - 3
     - 0
     - 9,11,124,92
     - 71.6,41.9
     - channel0
     - 47.5%
     - 1/3
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 25
     - 9
     - 0
     - 0
     - 6,2,124,31
     - 68.8,11.3
     - channel0
     - 51.3%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 3,8,112,27
     - 29.4,15.9
     - channel0
     - 87.5%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 14,434
     - 8,169
     - 13,800
     - 50
     - 36
     - 2,2,124,93
     - 60.4,48.9
     - channel1
     - 31.2%
     - 10/50
     - 15/36
   * - ``channel[1].path.video_in``
     - video input
     - 763
     - 461
     - 713
     - 3
     - 0
     - 2,2,63,91
     - 13.8,40.3
     - channel1
     - 51.0%
     - 3/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,147
     - 1,182
     - 2,461
     - 11
     - 0
     - 4,43,75,93
     - 37.7,88.1
     - channel1
     - 1.5%
     - 0/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 981
     - 568
     - 722
     - 3
     - 0
     - 28,61,103,93
     - 71.7,78.4
     - channel1
     - 0.0%
     - 0/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 2,408
     - 1,452
     - 2,209
     - 13
     - 0
     - 15,2,124,81
     - 74.2,25.0
     - channel1
     - 7.1%
     - 2/13
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,620
     - 1,506
     - 2,071
     - 6
     - 10
     - 2,2,70,82
     - 19.7,53.1
     - channel1
     - 50.3%
     - 0/6
     - 8/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 4,827
     - 2,682
     - 5,223
     - 11
     - 26
     - 32,7,122,87
     - 85.6,37.5
     - channel1
     - 51.4%
     - 4/11
     - 7/26
   * - ``channel[1].path.video_out``
     - output timing
     - 527
     - 301
     - 234
     - 0
     - 0
     - 59,20,123,59
     - 96.2,30.4
     - channel1
     - 4.6%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 131
     - 85
     - 158
     - 3
     - 0
     - 7,23,111,93
     - 58.2,60.7
     - channel1
     - 28.5%
     - 1/3
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 2,7,124,41
     - 66.7,23.5
     - channel1
     - 41.0%
     - -
     - -
   * - ``channel[1].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 3,8,112,27
     - 27.4,18.4
     - channel1
     - 0.0%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 15,254
     - 8,711
     - 14,024
     - 50
     - 36
     - 2,2,124,93
     - 78.7,58.7
     - channel2
     - 22.8%
     - 12/50
     - 7/36
   * - ``channel[2].path.video_in``
     - video input
     - 711
     - 424
     - 757
     - 3
     - 0
     - 2,16,103,93
     - 16.7,55.0
     - channel2
     - 36.6%
     - 3/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,146
     - 1,229
     - 2,461
     - 11
     - 0
     - 50,17,122,93
     - 93.1,60.9
     - channel2
     - 20.3%
     - 1/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 1,063
     - 596
     - 828
     - 3
     - 0
     - 31,68,123,93
     - 85.6,83.8
     - channel2
     - 0.1%
     - 1/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 2,235
     - 1,308
     - 2,212
     - 13
     - 0
     - 21,2,87,93
     - 55.3,38.1
     - channel2
     - 5.1%
     - 1/13
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,681
     - 1,520
     - 2,143
     - 6
     - 10
     - 17,21,118,93
     - 82.9,80.8
     - channel2
     - 16.7%
     - 1/6
     - 2/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 4,826
     - 2,660
     - 5,223
     - 11
     - 26
     - 4,9,124,93
     - 89.6,51.7
     - channel2
     - 37.1%
     - 2/11
     - 5/26
   * - ``channel[2].path.video_out``
     - output timing
     - 441
     - 247
     - 233
     - 0
     - 0
     - 72,28,124,66
     - 95.4,43.6
     - channel2
     - 3.4%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 1,121
     - 800
     - 158
     - 3
     - 0
     - 3,25,119,93
     - 57.9,68.7
     - channel2
     - 30.8%
     - 3/3
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 20
     - 9
     - 0
     - 0
     - 2,3,124,65
     - 67.8,32.8
     - channel2
     - 38.5%
     - -
     - -
   * - ``channel[2].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 3,8,102,42
     - 26.2,21.1
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 14,248
     - 8,045
     - 13,806
     - 50
     - 36
     - 2,2,124,93
     - 61.8,58.1
     - channel3
     - 28.6%
     - 19/50
     - 16/36
   * - ``channel[3].path.video_in``
     - video input
     - 699
     - 403
     - 713
     - 3
     - 0
     - 2,19,58,93
     - 6.2,55.7
     - channel3
     - 42.4%
     - 3/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,142
     - 1,234
     - 2,461
     - 11
     - 0
     - 2,9,81,93
     - 19.4,65.3
     - channel3
     - 44.8%
     - 7/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 987
     - 572
     - 715
     - 3
     - 0
     - 32,44,114,84
     - 74.7,70.9
     - channel3
     - 45.4%
     - 0/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 2,278
     - 1,322
     - 2,211
     - 13
     - 0
     - 3,2,97,81
     - 40.5,21.2
     - channel3
     - 0.0%
     - 0/13
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,623
     - 1,479
     - 2,075
     - 6
     - 10
     - 17,10,112,93
     - 45.0,73.4
     - channel3
     - 48.3%
     - 4/6
     - 5/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 4,833
     - 2,648
     - 5,223
     - 11
     - 26
     - 7,7,124,93
     - 102.1,62.4
     - channel3
     - 21.1%
     - 3/11
     - 11/26
   * - ``channel[3].path.video_out``
     - output timing
     - 471
     - 268
     - 241
     - 0
     - 0
     - 77,29,122,84
     - 93.7,50.7
     - channel3
     - 1.8%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 185
     - 138
     - 158
     - 3
     - 0
     - 3,14,111,92
     - 57.9,69.2
     - channel3
     - 44.9%
     - 2/3
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 2,4,124,80
     - 66.5,41.8
     - channel3
     - 28.2%
     - -
     - -
   * - ``channel[3].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 3,8,102,42
     - 26.4,20.2
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,357
     - 1,370
     - 2,256
     - 5
     - 0
     - 2,2,91,92
     - 12.1,14.7
     - top
     - 33.4%
     - 2/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,251
     - 766
     - 946
     - 0
     - 0
     - 19,2,124,26
     - 39.9,10.9
     - top
     - 49.5%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 698
     - 443
     - 1,234
     - 0
     - 0
     - 18,26,74,86
     - 46.4,58.1
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 163
     - 99
     - 106
     - 0
     - 0
     - 33,19,80,33
     - 62.7,25.7
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 162
     - 98
     - 139
     - 0
     - 0
     - 5,7,69,33
     - 43.5,24.1
     - top
     - 3.0%
     - -
     - -
   * - ``clocks``
     - PLLs and global buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - -
     - -
     - top
     - -
     - -
     - -
   * - ``resets``
     - domain reset synchronizers
     - 150
     - 106
     - 16
     - 0
     - 0
     - 2,3,92,88
     - 16.2,20.8
     - top
     - 11.4%
     - -
     - -
   * - ``status``
     - status lights
     - 0
     - 0
     - 0
     - 0
     - 0
     - -
     - -
     - top
     - -
     - -
     - -
   * - ``glue``
     - top-level glue
     - 2
     - 2
     - 0
     - 0
     - 0
     - 2,45,7,55
     - 4.5,50.0
     - top
     - 0.0%
     - -
     - -
