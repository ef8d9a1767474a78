run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
100,2026-12-23,hibbing_amo,6b63023-dirty,place,-590.3,-810120.2,,,,96210,12027.9,ports re-placed by the flow's own pin placer; before setup repair; placeholder slice view
101,2026-12-23,hibbing_amo,6b63023-dirty,place,-187.2,-3444.5,,,,,,scripted pins fixed; after setup repair; scan_out and mem0 outputs fail
102,2026-12-23,hibbing_amo,6b63023-dirty,place,0.0,0.0,8.3,,,99761,12591.1,scan_out above its column and memory ports below their column; make place-top; placeholder slice view
103,2026-12-23,hibbing_amo,6b63023-dirty,global route preview,,,,236496,,99761,12591.1,first global route of run 102 without clock tree; hub and south margin overflow
