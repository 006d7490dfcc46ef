.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 1 of the release 1.5 run at 653e162, under a title. Regenerate it rather than edit it.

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
     - 15,038
     - 8,563
     - 14,031
     - 50
     - 36
     - 5,2,124,91
     - 56.6,32.2
     - channel0
     - 41.1%
     - 21/50
     - 18/36
   * - ``channel[0].path.video_in``
     - video input
     - 726
     - 431
     - 756
     - 3
     - 0
     - 5,2,84,74
     - 22.8,25.0
     - channel0
     - 16.9%
     - 3/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,144
     - 1,206
     - 2,461
     - 11
     - 0
     - 9,13,91,74
     - 31.1,35.8
     - channel0
     - 41.2%
     - 3/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 1,066
     - 615
     - 837
     - 3
     - 0
     - 18,43,99,91
     - 55.0,63.2
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 2,192
     - 1,277
     - 2,217
     - 13
     - 0
     - 20,2,83,82
     - 45.4,25.7
     - channel0
     - 62.1%
     - 8/13
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,682
     - 1,529
     - 2,132
     - 6
     - 10
     - 8,8,87,89
     - 37.4,56.1
     - channel0
     - 12.6%
     - 0/6
     - 3/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 4,820
     - 2,640
     - 5,223
     - 11
     - 26
     - 44,2,121,70
     - 85.1,13.1
     - channel0
     - 59.4%
     - 6/11
     - 15/26
   * - ``channel[0].path.video_out``
     - output timing
     - 469
     - 262
     - 237
     - 0
     - 0
     - 99,2,122,71
     - 104.3,32.2
     - channel0
     - 57.5%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 909
     - 653
     - 159
     - 3
     - 0
     - 11,6,105,90
     - 48.1,70.0
     - channel0
     - 4.5%
     - 1/3
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 26
     - 9
     - 0
     - 0
     - 21,11,124,26
     - 75.2,17.7
     - channel0
     - 100.0%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 19,6,108,50
     - 31.9,21.0
     - channel0
     - 75.0%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 14,292
     - 8,018
     - 13,897
     - 50
     - 36
     - 2,2,124,91
     - 50.6,48.7
     - channel1
     - 41.2%
     - 17/50
     - 10/36
   * - ``channel[1].path.video_in``
     - video input
     - 716
     - 414
     - 720
     - 3
     - 0
     - 2,21,73,73
     - 11.1,43.7
     - channel1
     - 69.2%
     - 3/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,147
     - 1,213
     - 2,461
     - 11
     - 0
     - 2,16,75,91
     - 15.5,54.7
     - channel1
     - 55.7%
     - 3/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 991
     - 574
     - 716
     - 3
     - 0
     - 22,14,90,90
     - 52.0,61.2
     - channel1
     - 16.3%
     - 1/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 2,174
     - 1,256
     - 2,209
     - 13
     - 0
     - 2,4,90,82
     - 40.1,32.6
     - channel1
     - 33.7%
     - 5/13
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,616
     - 1,479
     - 2,072
     - 6
     - 10
     - 2,7,69,80
     - 23.4,56.9
     - channel1
     - 15.8%
     - 2/6
     - 1/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 4,803
     - 2,655
     - 5,223
     - 11
     - 26
     - 17,8,122,83
     - 83.8,48.0
     - channel1
     - 49.0%
     - 1/11
     - 9/26
   * - ``channel[1].path.video_out``
     - output timing
     - 671
     - 391
     - 329
     - 0
     - 0
     - 63,2,115,68
     - 103.5,47.8
     - channel1
     - 55.3%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 144
     - 89
     - 158
     - 3
     - 0
     - 7,11,109,77
     - 57.6,46.5
     - channel1
     - 25.0%
     - 2/3
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 24
     - 9
     - 0
     - 0
     - 2,12,124,44
     - 63.3,26.4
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
     - 2,6,106,35
     - 22.6,19.4
     - channel1
     - 12.5%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 14,171
     - 7,932
     - 13,780
     - 50
     - 36
     - 2,2,124,93
     - 84.3,54.1
     - channel2
     - 20.8%
     - 11/50
     - 10/36
   * - ``channel[2].path.video_in``
     - video input
     - 726
     - 431
     - 720
     - 3
     - 0
     - 2,3,75,93
     - 11.2,49.7
     - channel2
     - 40.2%
     - 3/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,142
     - 1,198
     - 2,461
     - 11
     - 0
     - 18,67,109,93
     - 81.2,85.9
     - channel2
     - 2.4%
     - 2/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 988
     - 579
     - 711
     - 3
     - 0
     - 30,46,90,92
     - 55.7,70.0
     - channel2
     - 76.8%
     - 2/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 2,260
     - 1,323
     - 2,211
     - 13
     - 0
     - 26,2,124,86
     - 76.7,49.2
     - channel2
     - 35.2%
     - 2/13
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,619
     - 1,464
     - 2,076
     - 6
     - 10
     - 18,5,124,93
     - 67.7,77.9
     - channel2
     - 12.9%
     - 1/6
     - 3/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 4,806
     - 2,609
     - 5,223
     - 11
     - 26
     - 23,2,124,82
     - 110.2,28.9
     - channel2
     - 14.0%
     - 1/11
     - 7/26
   * - ``channel[2].path.video_out``
     - output timing
     - 453
     - 268
     - 211
     - 0
     - 0
     - 101,2,123,65
     - 114.2,43.4
     - channel2
     - 16.0%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 147
     - 106
     - 158
     - 3
     - 0
     - 9,9,124,92
     - 88.3,65.5
     - channel2
     - 43.0%
     - 0/3
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 4,8,123,52
     - 66.7,30.4
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[2].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 2,6,107,42
     - 22.5,18.0
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 14,419
     - 8,093
     - 13,788
     - 50
     - 36
     - 2,2,124,93
     - 72.2,65.3
     - channel3
     - 46.0%
     - 22/50
     - 15/36
   * - ``channel[3].path.video_in``
     - video input
     - 738
     - 442
     - 720
     - 3
     - 0
     - 2,3,83,93
     - 11.8,60.4
     - channel3
     - 47.1%
     - 3/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,147
     - 1,237
     - 2,461
     - 11
     - 0
     - 5,62,108,93
     - 56.5,78.2
     - channel3
     - 64.5%
     - 11/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 988
     - 570
     - 712
     - 3
     - 0
     - 30,32,106,91
     - 78.3,68.0
     - channel3
     - 40.5%
     - 1/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 2,374
     - 1,382
     - 2,211
     - 13
     - 0
     - 13,2,105,89
     - 64.0,34.3
     - channel3
     - 13.4%
     - 1/13
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,616
     - 1,457
     - 2,076
     - 6
     - 10
     - 2,9,116,93
     - 35.4,83.1
     - channel3
     - 78.4%
     - 4/6
     - 4/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 4,802
     - 2,606
     - 5,223
     - 11
     - 26
     - 5,9,124,93
     - 105.4,65.7
     - channel3
     - 40.6%
     - 1/11
     - 11/26
   * - ``channel[3].path.video_out``
     - output timing
     - 482
     - 273
     - 218
     - 0
     - 0
     - 92,48,121,85
     - 111.9,60.7
     - channel3
     - 10.9%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 242
     - 177
     - 158
     - 3
     - 0
     - 2,32,109,93
     - 75.6,64.3
     - channel3
     - 43.5%
     - 1/3
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 24
     - 9
     - 0
     - 0
     - 2,9,124,80
     - 66.1,46.1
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
     - 2,6,107,42
     - 22.5,18.8
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,385
     - 1,391
     - 2,255
     - 5
     - 0
     - 2,2,76,90
     - 12.9,15.8
     - top
     - 27.6%
     - 2/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,249
     - 739
     - 950
     - 0
     - 0
     - 13,2,109,23
     - 39.9,7.1
     - top
     - 80.1%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 1,031
     - 685
     - 1,234
     - 0
     - 0
     - 21,16,98,92
     - 51.8,61.3
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 186
     - 114
     - 119
     - 0
     - 0
     - 71,41,120,87
     - 90.5,67.2
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 164
     - 102
     - 139
     - 0
     - 0
     - 20,6,99,69
     - 53.6,43.5
     - top
     - 0.3%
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
     - 117
     - 80
     - 15
     - 0
     - 0
     - 3,2,74,74
     - 13.4,22.6
     - top
     - 3.8%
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
     - 7,40,83,67
     - 45.0,53.5
     - top
     - 0.0%
     - -
     - -
