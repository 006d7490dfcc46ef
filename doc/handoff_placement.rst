.. The table is the output of flow/analysis/unit_placement.py --rst on routed.json of
   seed 2 of the release 1.1 run at 592ae60, under a title. Regenerate it rather than edit it.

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
     - 15,366
     - 8,511
     - 13,985
     - 44
     - 36
     - 2,2,124,79
     - 64.6,22.5
     - channel0
     - 45.3%
     - 28/44
     - 20/36
   * - ``channel[0].path.video_in``
     - video input
     - 771
     - 471
     - 707
     - 3
     - 0
     - 2,2,77,50
     - 23.1,19.7
     - channel0
     - 79.0%
     - 3/3
     - -
   * - ``channel[0].path.linear``
     - linearize
     - 2,780
     - 1,564
     - 2,727
     - 11
     - 0
     - 2,2,73,65
     - 36.0,22.5
     - channel0
     - 46.7%
     - 8/11
     - -
   * - ``channel[0].path.statistics``
     - highlight statistics
     - 1,031
     - 574
     - 711
     - 3
     - 0
     - 24,52,71,79
     - 58.2,65.2
     - channel0
     - 0.0%
     - 0/3
     - -
   * - ``channel[0].path.base_filter``
     - base layer
     - 1,924
     - 1,110
     - 1,448
     - 10
     - 0
     - 11,2,109,70
     - 57.5,24.1
     - channel0
     - 62.4%
     - 4/10
     - -
   * - ``channel[0].path.tone_expansion``
     - tone expansion
     - 2,897
     - 1,624
     - 2,256
     - 6
     - 10
     - 7,2,72,70
     - 28.5,28.5
     - channel0
     - 23.3%
     - 2/6
     - 6/10
   * - ``channel[0].path.gamut_expansion``
     - gamut expansion
     - 5,406
     - 2,931
     - 5,859
     - 11
     - 26
     - 14,2,124,60
     - 102.2,13.0
     - channel0
     - 50.5%
     - 11/11
     - 14/26
   * - ``channel[0].path.video_out``
     - output timing
     - 465
     - 261
     - 214
     - 0
     - 0
     - 77,3,117,42
     - 93.3,22.1
     - channel0
     - 73.6%
     - -
     - -
   * - ``channel[0].path``
     - itm_channel glue
     - 62
     - 41
     - 54
     - 0
     - 0
     - 24,16,88,61
     - 47.7,35.8
     - channel0
     - 47.5%
     - -
     - -
   * - ``channel[0].pins``
     - pins and clock monitor
     - 30
     - 24
     - 9
     - 0
     - 0
     - 2,2,124,26
     - 66.5,11.2
     - channel0
     - 53.8%
     - -
     - -
   * - ``channel[0].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 1
     - 6
     - 0
     - 0
     - 4,2,98,27
     - 17.1,16.5
     - channel0
     - 75.0%
     - -
     - -
   * - ``channel[1]``
     - channel 1
     - 16,634
     - 9,311
     - 14,348
     - 44
     - 36
     - 2,2,124,93
     - 67.3,50.1
     - channel1
     - 29.9%
     - 11/44
     - 7/36
   * - ``channel[1].path.video_in``
     - video input
     - 714
     - 431
     - 751
     - 3
     - 0
     - 3,18,74,93
     - 18.9,47.5
     - channel1
     - 65.8%
     - 2/3
     - -
   * - ``channel[1].path.linear``
     - linearize
     - 2,769
     - 1,534
     - 2,727
     - 11
     - 0
     - 7,24,122,93
     - 42.0,76.1
     - channel1
     - 2.8%
     - 0/11
     - -
   * - ``channel[1].path.statistics``
     - highlight statistics
     - 1,101
     - 624
     - 835
     - 3
     - 0
     - 26,51,70,86
     - 53.6,71.9
     - channel1
     - 0.1%
     - 0/3
     - -
   * - ``channel[1].path.base_filter``
     - base layer
     - 1,855
     - 1,057
     - 1,452
     - 10
     - 0
     - 13,2,121,92
     - 65.5,41.4
     - channel1
     - 41.9%
     - 6/10
     - -
   * - ``channel[1].path.tone_expansion``
     - tone expansion
     - 2,952
     - 1,621
     - 2,336
     - 6
     - 10
     - 9,10,124,89
     - 56.6,64.6
     - channel1
     - 17.9%
     - 1/6
     - 2/10
   * - ``channel[1].path.gamut_expansion``
     - gamut expansion
     - 5,436
     - 2,973
     - 5,859
     - 11
     - 26
     - 27,2,124,62
     - 95.2,30.3
     - channel1
     - 43.9%
     - 2/11
     - 5/26
   * - ``channel[1].path.video_out``
     - output timing
     - 706
     - 407
     - 325
     - 0
     - 0
     - 64,3,123,41
     - 81.3,29.9
     - channel1
     - 62.3%
     - -
     - -
   * - ``channel[1].path``
     - itm_channel glue
     - 1,071
     - 761
     - 54
     - 0
     - 0
     - 12,19,84,88
     - 39.1,63.9
     - channel1
     - 16.7%
     - -
     - -
   * - ``channel[1].pins``
     - pins and clock monitor
     - 30
     - 22
     - 9
     - 0
     - 0
     - 2,16,124,43
     - 67.4,26.2
     - channel1
     - 38.5%
     - -
     - -
   * - ``channel[1].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 2,3,88,38
     - 14.6,20.0
     - channel1
     - 12.5%
     - -
     - -
   * - ``channel[2]``
     - channel 2
     - 15,271
     - 8,378
     - 14,013
     - 44
     - 36
     - 2,2,124,93
     - 51.0,60.9
     - channel2
     - 32.0%
     - 8/44
     - 11/36
   * - ``channel[2].path.video_in``
     - video input
     - 719
     - 423
     - 707
     - 3
     - 0
     - 2,26,73,87
     - 9.3,56.2
     - channel2
     - 44.2%
     - 3/3
     - -
   * - ``channel[2].path.linear``
     - linearize
     - 2,778
     - 1,494
     - 2,727
     - 11
     - 0
     - 2,26,53,93
     - 9.9,72.4
     - channel2
     - 27.0%
     - 0/11
     - -
   * - ``channel[2].path.statistics``
     - highlight statistics
     - 1,023
     - 577
     - 713
     - 3
     - 0
     - 25,54,88,87
     - 71.5,74.6
     - channel2
     - 36.6%
     - 3/3
     - -
   * - ``channel[2].path.base_filter``
     - base layer
     - 1,822
     - 1,050
     - 1,451
     - 10
     - 0
     - 4,2,73,89
     - 45.8,41.0
     - channel2
     - 16.9%
     - 0/10
     - -
   * - ``channel[2].path.tone_expansion``
     - tone expansion
     - 2,897
     - 1,577
     - 2,260
     - 6
     - 10
     - 2,29,111,93
     - 23.1,71.4
     - channel2
     - 23.0%
     - 0/6
     - 5/10
   * - ``channel[2].path.gamut_expansion``
     - gamut expansion
     - 5,402
     - 2,973
     - 5,859
     - 11
     - 26
     - 8,2,124,93
     - 84.6,56.2
     - channel2
     - 43.1%
     - 2/11
     - 6/26
   * - ``channel[2].path.video_out``
     - output timing
     - 515
     - 301
     - 233
     - 0
     - 0
     - 59,26,119,49
     - 98.7,40.6
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[2].path``
     - itm_channel glue
     - 85
     - 67
     - 54
     - 0
     - 0
     - 10,25,115,79
     - 45.5,54.4
     - channel2
     - 17.7%
     - -
     - -
   * - ``channel[2].pins``
     - pins and clock monitor
     - 30
     - 24
     - 9
     - 0
     - 0
     - 3,30,124,65
     - 68.7,42.7
     - channel2
     - 20.5%
     - -
     - -
   * - ``channel[2].resets``
     - reset copies (vin_reset, unit_reset)
     - 2
     - 2
     - 6
     - 0
     - 0
     - 2,3,102,38
     - 17.8,22.9
     - channel2
     - 0.0%
     - -
     - -
   * - ``channel[3]``
     - channel 3
     - 15,301
     - 8,377
     - 14,014
     - 44
     - 36
     - 2,2,124,93
     - 81.0,66.0
     - channel3
     - 44.1%
     - 16/44
     - 17/36
   * - ``channel[3].path.video_in``
     - video input
     - 718
     - 429
     - 707
     - 3
     - 0
     - 2,27,71,93
     - 19.5,58.5
     - channel3
     - 12.6%
     - 0/3
     - -
   * - ``channel[3].path.linear``
     - linearize
     - 2,779
     - 1,566
     - 2,727
     - 11
     - 0
     - 25,27,111,93
     - 57.3,66.0
     - channel3
     - 43.1%
     - 8/11
     - -
   * - ``channel[3].path.statistics``
     - highlight statistics
     - 1,028
     - 586
     - 709
     - 3
     - 0
     - 33,52,89,93
     - 73.2,73.3
     - channel3
     - 40.6%
     - 0/3
     - -
   * - ``channel[3].path.base_filter``
     - base layer
     - 1,862
     - 1,082
     - 1,458
     - 10
     - 0
     - 14,2,115,93
     - 58.0,35.6
     - channel3
     - 19.5%
     - 0/10
     - -
   * - ``channel[3].path.tone_expansion``
     - tone expansion
     - 2,897
     - 1,567
     - 2,256
     - 6
     - 10
     - 28,6,121,93
     - 89.1,79.0
     - channel3
     - 76.6%
     - 6/6
     - 4/10
   * - ``channel[3].path.gamut_expansion``
     - gamut expansion
     - 5,401
     - 2,866
     - 5,859
     - 11
     - 26
     - 5,2,124,93
     - 103.6,70.0
     - channel3
     - 44.3%
     - 2/11
     - 13/26
   * - ``channel[3].path.video_out``
     - output timing
     - 510
     - 304
     - 236
     - 0
     - 0
     - 80,36,123,81
     - 103.4,49.5
     - channel3
     - 1.9%
     - -
     - -
   * - ``channel[3].path``
     - itm_channel glue
     - 76
     - 54
     - 53
     - 0
     - 0
     - 19,14,119,89
     - 45.4,58.6
     - channel3
     - 24.4%
     - -
     - -
   * - ``channel[3].pins``
     - pins and clock monitor
     - 30
     - 22
     - 9
     - 0
     - 0
     - 2,31,124,83
     - 66.8,54.3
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
     - 2,3,103,38
     - 16.5,28.1
     - channel3
     - 0.0%
     - -
     - -
   * - ``host``
     - host link
     - 2,484
     - 1,372
     - 2,258
     - 5
     - 0
     - 2,2,62,90
     - 9.0,16.7
     - top
     - 32.5%
     - 5/5
     - -
   * - ``sdram``
     - SDRAM controller
     - 1,274
     - 773
     - 946
     - 0
     - 0
     - 2,2,111,42
     - 36.7,10.5
     - top
     - 48.2%
     - -
     - -
   * - ``proc_registers``
     - processing registers
     - 666
     - 407
     - 1,218
     - 0
     - 0
     - 7,29,74,81
     - 38.2,54.6
     - top
     - 0.0%
     - -
     - -
   * - ``processing_raster``
     - processing raster
     - 153
     - 86
     - 106
     - 0
     - 0
     - 69,32,82,38
     - 76.9,35.1
     - top
     - 0.0%
     - -
     - -
   * - ``reference``
     - reference timing
     - 165
     - 97
     - 139
     - 0
     - 0
     - 6,24,85,45
     - 38.2,31.8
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
     - 27
     - 26
     - 15
     - 0
     - 0
     - 2,4,27,44
     - 7.4,23.5
     - top
     - 9.5%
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
     - 2,23,109,36
     - 55.5,29.5
     - top
     - 0.0%
     - -
     - -
