.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 2 of the release 1.2 run at 4e24a9c, under a title. Regenerate it rather than edit it.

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
     - 13,768
     - 7,690
     - 13,460
     - 50
     - 36
     - 2,2,124,83
     - 64.7,31.2
     - channel0
     - 28.7%
     - 17/50
     - 16/36
   * - ``channel[0].path.video_in``
     - video input
     - 651
     - 397
     - 705
     - 3
     - 0
     - 2,5,87,82
     - 16.1,34.1
     - channel0
     - 50.4%
     - 0/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,146
     - 1,216
     - 2,461
     - 11
     - 0
     - 2,7,93,83
     - 40.2,51.9
     - channel0
     - 0.9%
     - 0/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 1,013
     - 592
     - 739
     - 3
     - 0
     - 27,43,73,83
     - 52.3,71.6
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 1,878
     - 1,069
     - 1,838
     - 13
     - 0
     - 11,2,93,70
     - 52.2,19.9
     - channel0
     - 40.9%
     - 7/13
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,603
     - 1,444
     - 2,084
     - 6
     - 10
     - 3,2,87,82
     - 24.6,37.8
     - channel0
     - 3.6%
     - 0/6
     - 5/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 4,793
     - 2,583
     - 5,223
     - 11
     - 26
     - 43,2,124,59
     - 105.5,15.3
     - channel0
     - 49.7%
     - 9/11
     - 11/26
   * - ``channel[0].path.video_out``
     - output timing
     - 469
     - 274
     - 240
     - 0
     - 0
     - 66,21,121,39
     - 105.2,31.1
     - channel0
     - 39.6%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 185
     - 125
     - 161
     - 3
     - 0
     - 14,6,118,78
     - 58.7,39.6
     - channel0
     - 35.1%
     - 1/3
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 25
     - 9
     - 0
     - 0
     - 23,6,124,30
     - 76.3,16.0
     - channel0
     - 53.8%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 12
     - 8
     - 6
     - 0
     - 0
     - 14,7,112,38
     - 26.1,15.1
     - channel0
     - 33.3%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 13,884
     - 7,770
     - 13,476
     - 50
     - 36
     - 2,2,124,93
     - 48.8,48.0
     - channel1
     - 18.4%
     - 16/50
     - 9/36
   * - ``channel[1].path.video_in``
     - video input
     - 660
     - 397
     - 703
     - 3
     - 0
     - 2,26,69,86
     - 10.8,56.5
     - channel1
     - 34.8%
     - 1/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,148
     - 1,173
     - 2,461
     - 11
     - 0
     - 2,14,61,93
     - 20.1,81.9
     - channel1
     - 2.3%
     - 2/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 1,006
     - 582
     - 741
     - 3
     - 0
     - 18,44,83,91
     - 64.0,74.8
     - channel1
     - 9.6%
     - 1/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 1,868
     - 1,077
     - 1,847
     - 13
     - 0
     - 4,2,81,86
     - 24.7,24.7
     - channel1
     - 12.0%
     - 5/13
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,607
     - 1,459
     - 2,088
     - 6
     - 10
     - 2,2,88,86
     - 24.7,70.7
     - channel1
     - 10.6%
     - 1/6
     - 4/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 4,794
     - 2,624
     - 5,223
     - 11
     - 26
     - 7,4,124,80
     - 83.0,25.9
     - channel1
     - 26.3%
     - 5/11
     - 5/26
   * - ``channel[1].path.video_out``
     - output timing
     - 494
     - 285
     - 244
     - 0
     - 0
     - 63,2,116,48
     - 74.1,29.2
     - channel1
     - 83.7%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 277
     - 192
     - 160
     - 3
     - 0
     - 10,19,79,93
     - 45.4,53.4
     - channel1
     - 20.3%
     - 1/3
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 25
     - 9
     - 0
     - 0
     - 2,27,124,48
     - 65.1,32.2
     - channel1
     - 43.6%
     - -
     - -
   * - ``channel[1].resets``
     - reset copies (vin_reset, unit_reset)
     - 14
     - 11
     - 8
     - 0
     - 0
     - 2,19,91,65
     - 9.7,47.0
     - channel1
     - 13.6%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 13,820
     - 7,776
     - 13,500
     - 50
     - 36
     - 2,2,124,93
     - 76.1,51.9
     - channel2
     - 40.1%
     - 14/50
     - 8/36
   * - ``channel[2].path.video_in``
     - video input
     - 741
     - 439
     - 747
     - 3
     - 0
     - 2,13,81,92
     - 20.9,57.7
     - channel2
     - 54.0%
     - 2/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,144
     - 1,233
     - 2,461
     - 11
     - 0
     - 40,7,116,87
     - 72.1,65.8
     - channel2
     - 24.5%
     - 1/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 1,005
     - 588
     - 739
     - 3
     - 0
     - 34,51,100,88
     - 76.3,72.9
     - channel2
     - 68.7%
     - 3/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 1,883
     - 1,098
     - 1,841
     - 13
     - 0
     - 29,2,100,70
     - 69.5,19.9
     - channel2
     - 1.5%
     - 2/13
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,599
     - 1,497
     - 2,084
     - 6
     - 10
     - 18,15,124,82
     - 63.3,53.7
     - channel2
     - 59.6%
     - 0/6
     - 4/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 4,787
     - 2,622
     - 5,223
     - 11
     - 26
     - 18,7,124,93
     - 92.8,52.8
     - channel2
     - 47.7%
     - 4/11
     - 4/26
   * - ``channel[2].path.video_out``
     - output timing
     - 509
     - 295
     - 236
     - 0
     - 0
     - 65,35,124,68
     - 100.2,39.4
     - channel2
     - 1.3%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 122
     - 78
     - 160
     - 3
     - 0
     - 26,12,111,86
     - 71.2,62.2
     - channel2
     - 58.1%
     - 2/3
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 2,11,124,65
     - 66.0,35.8
     - channel2
     - 38.5%
     - -
     - -
   * - ``channel[2].resets``
     - reset copies (vin_reset, unit_reset)
     - 14
     - 10
     - 8
     - 0
     - 0
     - 2,19,106,92
     - 10.8,60.1
     - channel2
     - 13.6%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 14,284
     - 7,973
     - 13,547
     - 50
     - 36
     - 2,2,124,93
     - 75.9,67.9
     - channel3
     - 53.5%
     - 22/50
     - 16/36
   * - ``channel[3].path.video_in``
     - video input
     - 660
     - 395
     - 711
     - 3
     - 0
     - 2,11,88,90
     - 16.3,59.2
     - channel3
     - 19.7%
     - 2/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,144
     - 1,202
     - 2,461
     - 11
     - 0
     - 23,31,114,93
     - 83.7,86.2
     - channel3
     - 97.2%
     - 8/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 1,005
     - 574
     - 757
     - 3
     - 0
     - 28,46,102,93
     - 70.8,85.4
     - channel3
     - 91.8%
     - 2/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 2,043
     - 1,230
     - 1,840
     - 13
     - 0
     - 13,2,78,92
     - 37.9,28.3
     - channel3
     - 2.5%
     - 0/13
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,661
     - 1,496
     - 2,100
     - 6
     - 10
     - 2,34,124,93
     - 47.3,81.7
     - channel3
     - 76.7%
     - 5/6
     - 6/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 4,953
     - 2,701
     - 5,223
     - 11
     - 26
     - 2,21,124,93
     - 107.4,68.5
     - channel3
     - 44.9%
     - 2/11
     - 10/26
   * - ``channel[3].path.video_out``
     - output timing
     - 514
     - 288
     - 288
     - 0
     - 0
     - 68,21,124,79
     - 106.3,41.3
     - channel3
     - 1.7%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 274
     - 208
     - 158
     - 3
     - 0
     - 16,21,120,93
     - 62.1,69.1
     - channel3
     - 42.4%
     - 3/3
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 21
     - 9
     - 0
     - 0
     - 2,28,124,81
     - 67.2,53.8
     - channel3
     - 33.3%
     - -
     - -
   * - ``channel[3].resets``
     - reset copies (vin_reset, unit_reset)
     - 17
     - 13
     - 8
     - 0
     - 0
     - 2,19,112,69
     - 10.4,46.8
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,474
     - 1,443
     - 2,257
     - 5
     - 0
     - 2,2,58,90
     - 9.9,19.5
     - top
     - 25.6%
     - 2/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,255
     - 781
     - 946
     - 0
     - 0
     - 17,2,107,43
     - 41.3,14.2
     - top
     - 41.1%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 1,353
     - 946
     - 1,230
     - 0
     - 0
     - 18,16,90,81
     - 40.6,54.5
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 264
     - 162
     - 106
     - 0
     - 0
     - 19,28,77,50
     - 63.5,38.5
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 165
     - 105
     - 139
     - 0
     - 0
     - 6,24,77,49
     - 38.9,35.6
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
     - 18
     - 18
     - 15
     - 0
     - 0
     - 2,8,58,78
     - 14.2,26.8
     - top
     - 9.1%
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
     - 2,27,3,27
     - 2.5,27.0
     - top
     - 0.0%
     - -
     - -
