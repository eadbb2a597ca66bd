run,commit,siso_count,stage,cells,registers,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
R001,36ca641,4,synthesis,199985,34049,4864475,-1.79,-761.4,,,,first full synthesis; estimate misses 8 ns by 1.56 ns in the combiner
R001,36ca641,2,synthesis,156113,25753,4140953,,,,,,estimate meets 8 ns with 0.34 ns to spare
R001,36ca641,1,synthesis,134216,21786,3789441,,,,,,estimate meets 8 ns with 0.26 ns to spare; chosen
