.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 1 of the release run at 3af721b, under a title. Regenerate it rather than edit it.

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
     - 14,874
     - 8,349
     - 13,801
     - 43
     - 36
     - 2,2,124,88
     - 62.1,34.2
     - channel0
     - 42.1%
     - 18/43
     - 12/36
   * - ``channel[0].path.video_in``
     - video input
     - 714
     - 434
     - 751
     - 3
     - 0
     - 2,3,69,63
     - 12.4,30.4
     - channel0
     - 35.0%
     - 0/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,778
     - 1,551
     - 2,727
     - 11
     - 0
     - 12,14,60,86
     - 26.7,51.7
     - channel0
     - 7.9%
     - 3/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 1,079
     - 608
     - 781
     - 3
     - 0
     - 30,48,72,85
     - 47.9,73.3
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 1,955
     - 1,158
     - 1,425
     - 10
     - 0
     - 9,2,123,79
     - 72.3,24.3
     - channel0
     - 54.8%
     - 5/10
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,006
     - 1,104
     - 2,012
     - 5
     - 10
     - 9,5,102,88
     - 34.8,33.4
     - channel0
     - 50.1%
     - 0/5
     - 2/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 5,356
     - 2,935
     - 5,849
     - 11
     - 26
     - 33,2,124,77
     - 93.7,21.3
     - channel0
     - 64.5%
     - 10/11
     - 10/26
   * - ``channel[0].path.video_out``
     - output timing
     - 410
     - 229
     - 210
     - 0
     - 0
     - 72,26,124,53
     - 108.8,43.3
     - channel0
     - 1.5%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 546
     - 405
     - 37
     - 0
     - 0
     - 13,24,120,76
     - 38.0,58.0
     - channel0
     - 0.7%
     - -
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 24
     - 9
     - 0
     - 0
     - 2,2,124,40
     - 66.6,13.5
     - channel0
     - 41.0%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 4,20,118,48
     - 27.0,36.1
     - channel0
     - 12.5%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 14,869
     - 8,359
     - 13,708
     - 43
     - 36
     - 2,2,124,85
     - 60.0,28.6
     - channel1
     - 39.0%
     - 13/43
     - 8/36
   * - ``channel[1].path.video_in``
     - video input
     - 758
     - 456
     - 707
     - 3
     - 0
     - 2,6,58,72
     - 13.0,40.8
     - channel1
     - 72.5%
     - 1/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,767
     - 1,549
     - 2,727
     - 11
     - 0
     - 2,2,71,53
     - 30.3,23.3
     - channel1
     - 30.1%
     - 3/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 1,084
     - 619
     - 701
     - 3
     - 0
     - 28,39,60,85
     - 43.0,64.6
     - channel1
     - 5.2%
     - 0/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 2,260
     - 1,366
     - 1,430
     - 10
     - 0
     - 8,2,124,73
     - 72.9,18.2
     - channel1
     - 5.2%
     - 2/10
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,030
     - 1,119
     - 2,012
     - 5
     - 10
     - 8,2,79,48
     - 35.1,11.0
     - channel1
     - 1.6%
     - 1/5
     - 1/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 5,382
     - 2,962
     - 5,849
     - 11
     - 26
     - 6,4,124,71
     - 86.4,32.8
     - channel1
     - 66.6%
     - 6/11
     - 7/26
   * - ``channel[1].path.video_out``
     - output timing
     - 493
     - 298
     - 236
     - 0
     - 0
     - 59,26,121,56
     - 85.9,39.9
     - channel1
     - 74.3%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 65
     - 50
     - 37
     - 0
     - 0
     - 28,29,99,69
     - 57.3,53.1
     - channel1
     - 44.1%
     - -
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 23
     - 9
     - 0
     - 0
     - 2,30,124,52
     - 67.6,43.1
     - channel1
     - 53.8%
     - -
     - -
   * - ``channel[1].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 5,9,89,48
     - 25.8,38.1
     - channel1
     - 87.5%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 14,516
     - 7,998
     - 13,786
     - 43
     - 36
     - 2,2,124,93
     - 59.5,65.9
     - channel2
     - 28.6%
     - 14/43
     - 11/36
   * - ``channel[2].path.video_in``
     - video input
     - 710
     - 404
     - 707
     - 3
     - 0
     - 2,27,55,86
     - 9.1,65.0
     - channel2
     - 76.9%
     - 3/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,779
     - 1,487
     - 2,727
     - 11
     - 0
     - 2,29,53,93
     - 19.4,85.5
     - channel2
     - 3.0%
     - 6/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 1,076
     - 606
     - 675
     - 3
     - 0
     - 32,42,76,93
     - 60.7,83.9
     - channel2
     - 7.5%
     - 1/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 1,845
     - 1,072
     - 1,427
     - 10
     - 0
     - 5,2,124,89
     - 60.3,42.4
     - channel2
     - 6.6%
     - 0/10
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,007
     - 1,122
     - 2,012
     - 5
     - 10
     - 4,9,122,93
     - 33.8,73.8
     - channel2
     - 24.2%
     - 1/5
     - 4/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 5,346
     - 2,934
     - 5,849
     - 11
     - 26
     - 5,6,124,93
     - 89.8,58.7
     - channel2
     - 42.5%
     - 3/11
     - 7/26
   * - ``channel[2].path.video_out``
     - output timing
     - 658
     - 383
     - 343
     - 0
     - 0
     - 63,28,124,77
     - 108.1,54.9
     - channel2
     - 68.3%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 65
     - 46
     - 37
     - 0
     - 0
     - 44,30,119,88
     - 84.7,62.7
     - channel2
     - 63.7%
     - -
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 22
     - 9
     - 0
     - 0
     - 2,43,124,65
     - 67.8,51.8
     - channel2
     - 48.7%
     - -
     - -
   * - ``channel[2].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 5,9,118,48
     - 29.9,41.0
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 14,233
     - 7,867
     - 13,661
     - 43
     - 36
     - 2,2,124,93
     - 80.2,70.0
     - channel3
     - 50.8%
     - 12/43
     - 18/36
   * - ``channel[3].path.video_in``
     - video input
     - 718
     - 426
     - 707
     - 3
     - 0
     - 2,40,58,88
     - 14.3,63.6
     - channel3
     - 21.3%
     - 0/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,776
     - 1,533
     - 2,727
     - 11
     - 0
     - 31,60,115,93
     - 71.1,85.2
     - channel3
     - 85.4%
     - 10/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 1,081
     - 616
     - 675
     - 3
     - 0
     - 30,55,87,81
     - 60.8,72.5
     - channel3
     - 63.2%
     - 0/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 1,833
     - 1,054
     - 1,426
     - 10
     - 0
     - 17,2,124,93
     - 76.7,44.7
     - channel3
     - 12.4%
     - 0/10
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,007
     - 1,132
     - 2,012
     - 5
     - 10
     - 8,33,115,93
     - 66.3,72.3
     - channel3
     - 62.2%
     - 1/5
     - 1/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 5,337
     - 2,911
     - 5,849
     - 11
     - 26
     - 7,9,124,93
     - 100.5,70.1
     - channel3
     - 45.4%
     - 1/11
     - 17/26
   * - ``channel[3].path.video_out``
     - output timing
     - 397
     - 223
     - 219
     - 0
     - 0
     - 78,53,124,76
     - 110.8,59.6
     - channel3
     - 2.6%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 54
     - 36
     - 37
     - 0
     - 0
     - 42,43,121,80
     - 82.3,65.5
     - channel3
     - 35.2%
     - -
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 21
     - 9
     - 0
     - 0
     - 2,62,124,83
     - 67.6,71.7
     - channel3
     - 30.8%
     - -
     - -
   * - ``channel[3].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 3,9,118,48
     - 30.9,40.1
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,343
     - 1,394
     - 2,240
     - 5
     - 0
     - 2,2,45,81
     - 9.5,27.5
     - top
     - 4.4%
     - 3/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,405
     - 826
     - 995
     - 0
     - 0
     - 16,2,119,45
     - 71.2,7.2
     - top
     - 78.3%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 432
     - 263
     - 1,068
     - 0
     - 0
     - 9,24,82,80
     - 39.0,51.6
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 163
     - 96
     - 106
     - 0
     - 0
     - 52,45,78,62
     - 68.4,55.4
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 163
     - 100
     - 139
     - 0
     - 0
     - 13,28,77,59
     - 39.3,41.1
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
     - 170
     - 124
     - 17
     - 0
     - 0
     - 2,2,54,54
     - 10.6,35.8
     - top
     - 1.6%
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
     - 6,2,79,4
     - 42.5,3.0
     - top
     - 100.0%
     - -
     - -
