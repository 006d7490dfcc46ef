.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 1 of the release 1.4 run at 5963be0, under a title. Regenerate it rather than edit it.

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
     - 14,948
     - 8,477
     - 13,926
     - 50
     - 36
     - 2,2,124,92
     - 76.1,31.8
     - channel0
     - 40.8%
     - 26/50
     - 19/36
   * - ``channel[0].path.video_in``
     - video input
     - 777
     - 465
     - 739
     - 3
     - 0
     - 2,2,86,75
     - 28.6,21.7
     - channel0
     - 36.3%
     - 3/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,148
     - 1,236
     - 2,461
     - 11
     - 0
     - 42,12,116,70
     - 85.8,25.3
     - channel0
     - 80.9%
     - 6/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 1,012
     - 578
     - 759
     - 3
     - 0
     - 27,63,107,92
     - 77.9,83.8
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 2,457
     - 1,471
     - 2,215
     - 13
     - 0
     - 17,2,110,82
     - 61.3,22.8
     - channel0
     - 57.2%
     - 9/13
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,685
     - 1,522
     - 2,121
     - 6
     - 10
     - 15,7,108,85
     - 45.3,48.4
     - channel0
     - 11.6%
     - 0/6
     - 5/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 4,817
     - 2,626
     - 5,223
     - 11
     - 26
     - 44,2,124,70
     - 99.3,21.8
     - channel0
     - 36.2%
     - 6/11
     - 14/26
   * - ``channel[0].path.video_out``
     - output timing
     - 533
     - 294
     - 240
     - 0
     - 0
     - 54,20,122,78
     - 108.0,36.0
     - channel0
     - 55.2%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 489
     - 381
     - 159
     - 3
     - 0
     - 12,9,106,90
     - 51.9,53.3
     - channel0
     - 27.8%
     - 2/3
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 25
     - 9
     - 0
     - 0
     - 4,4,124,30
     - 67.7,16.1
     - channel0
     - 89.7%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 7,16,92,44
     - 29.4,21.2
     - channel0
     - 87.5%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 14,193
     - 7,958
     - 13,836
     - 50
     - 36
     - 2,2,124,85
     - 62.1,41.0
     - channel1
     - 48.9%
     - 20/50
     - 17/36
   * - ``channel[1].path.video_in``
     - video input
     - 710
     - 408
     - 719
     - 3
     - 0
     - 2,23,47,80
     - 11.8,38.0
     - channel1
     - 75.6%
     - 3/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,143
     - 1,229
     - 2,461
     - 11
     - 0
     - 6,5,90,85
     - 46.5,33.6
     - channel1
     - 43.7%
     - 1/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 1,002
     - 570
     - 743
     - 3
     - 0
     - 17,61,80,84
     - 60.5,75.4
     - channel1
     - 0.0%
     - 0/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 2,258
     - 1,322
     - 2,209
     - 13
     - 0
     - 3,2,107,70
     - 45.4,21.1
     - channel1
     - 25.3%
     - 6/13
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,621
     - 1,464
     - 2,081
     - 6
     - 10
     - 2,8,85,74
     - 21.1,46.9
     - channel1
     - 55.9%
     - 5/6
     - 7/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 4,803
     - 2,670
     - 5,223
     - 11
     - 26
     - 31,7,124,82
     - 99.9,44.8
     - channel1
     - 61.1%
     - 4/11
     - 10/26
   * - ``channel[1].path.video_out``
     - output timing
     - 491
     - 277
     - 233
     - 0
     - 0
     - 67,32,124,63
     - 111.3,43.1
     - channel1
     - 85.1%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 135
     - 94
     - 158
     - 3
     - 0
     - 6,11,81,84
     - 56.2,45.2
     - channel1
     - 33.6%
     - 1/3
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 25
     - 9
     - 0
     - 0
     - 5,14,124,44
     - 68.5,26.4
     - channel1
     - 48.7%
     - -
     - -
   * - ``channel[1].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 5,16,116,40
     - 35.0,25.8
     - channel1
     - 25.0%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 14,170
     - 7,942
     - 13,827
     - 50
     - 36
     - 2,2,124,93
     - 65.6,60.9
     - channel2
     - 35.6%
     - 23/50
     - 10/36
   * - ``channel[2].path.video_in``
     - video input
     - 715
     - 414
     - 719
     - 3
     - 0
     - 2,13,64,80
     - 6.7,49.1
     - channel2
     - 52.5%
     - 3/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,143
     - 1,214
     - 2,461
     - 11
     - 0
     - 2,33,65,89
     - 39.1,60.7
     - channel2
     - 27.9%
     - 5/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 1,004
     - 575
     - 737
     - 3
     - 0
     - 31,63,91,91
     - 60.8,73.9
     - channel2
     - 60.5%
     - 3/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 2,243
     - 1,291
     - 2,212
     - 13
     - 0
     - 21,2,124,89
     - 94.9,32.1
     - channel2
     - 8.6%
     - 2/13
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,616
     - 1,469
     - 2,077
     - 6
     - 10
     - 4,11,82,93
     - 46.1,82.0
     - channel2
     - 20.4%
     - 1/6
     - 6/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 4,818
     - 2,663
     - 5,223
     - 11
     - 26
     - 5,4,124,91
     - 81.5,63.7
     - channel2
     - 52.0%
     - 7/11
     - 4/26
   * - ``channel[2].path.video_out``
     - output timing
     - 462
     - 264
     - 231
     - 0
     - 0
     - 71,41,124,79
     - 87.9,53.3
     - channel2
     - 20.6%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 139
     - 96
     - 158
     - 3
     - 0
     - 2,29,116,86
     - 65.0,68.0
     - channel2
     - 50.8%
     - 2/3
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 4,14,124,65
     - 67.6,37.9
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
     - 3,16,92,44
     - 25.6,22.8
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 14,289
     - 7,971
     - 13,900
     - 50
     - 36
     - 2,2,124,93
     - 59.4,66.2
     - channel3
     - 50.2%
     - 23/50
     - 14/36
   * - ``channel[3].path.video_in``
     - video input
     - 710
     - 401
     - 719
     - 3
     - 0
     - 2,23,51,92
     - 5.4,62.2
     - channel3
     - 43.9%
     - 3/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,147
     - 1,218
     - 2,461
     - 11
     - 0
     - 2,23,62,93
     - 24.1,76.8
     - channel3
     - 60.9%
     - 7/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 1,004
     - 598
     - 737
     - 3
     - 0
     - 22,43,57,78
     - 44.0,60.8
     - channel3
     - 7.2%
     - 0/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 2,235
     - 1,313
     - 2,212
     - 13
     - 0
     - 4,2,101,93
     - 41.3,20.8
     - channel3
     - 2.2%
     - 0/13
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,620
     - 1,464
     - 2,077
     - 6
     - 10
     - 2,7,120,93
     - 37.8,84.3
     - channel3
     - 87.7%
     - 6/6
     - 3/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 4,809
     - 2,602
     - 5,223
     - 11
     - 26
     - 8,4,124,93
     - 99.8,75.6
     - channel3
     - 62.1%
     - 5/11
     - 11/26
   * - ``channel[3].path.video_out``
     - output timing
     - 522
     - 293
     - 304
     - 0
     - 0
     - 71,25,124,76
     - 106.9,55.8
     - channel3
     - 1.6%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 212
     - 141
     - 158
     - 3
     - 0
     - 6,11,124,90
     - 69.9,56.4
     - channel3
     - 24.7%
     - 2/3
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 21
     - 9
     - 0
     - 0
     - 2,13,124,79
     - 67.3,46.3
     - channel3
     - 33.3%
     - -
     - -
   * - ``channel[3].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 7,16,110,44
     - 28.6,24.5
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,363
     - 1,399
     - 2,253
     - 5
     - 0
     - 2,2,71,79
     - 12.3,17.6
     - top
     - 27.3%
     - 2/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,282
     - 777
     - 950
     - 0
     - 0
     - 20,2,124,42
     - 63.3,8.2
     - top
     - 70.6%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 1,347
     - 920
     - 1,234
     - 0
     - 0
     - 11,18,82,85
     - 35.7,56.6
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 153
     - 91
     - 106
     - 0
     - 0
     - 39,39,87,50
     - 71.3,44.4
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 168
     - 102
     - 139
     - 0
     - 0
     - 16,28,109,56
     - 41.2,41.1
     - top
     - 0.0%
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
     - 145
     - 104
     - 17
     - 0
     - 0
     - 2,2,77,63
     - 13.0,20.9
     - top
     - 6.8%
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
     - 18,31,21,33
     - 19.5,32.0
     - top
     - 0.0%
     - -
     - -
