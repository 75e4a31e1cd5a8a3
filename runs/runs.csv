run,commit_or_tree,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
layout-1,e28fdcb with working tree,place,-76.0,-68106,-6.8,,,
layout-2,e28fdcb with working tree,cts,-56.7,-102393,5.3,,,14840
layout-3,e28fdcb with working tree,cts,-60.1,-70634,5.4,,,14828
layout-4,e28fdcb with working tree,cts,-5.9,-25,4.7,,,14642
layout-4,e28fdcb with working tree,global_route,7.3,0,5.5,0,,
layout-4,e28fdcb with working tree,route,,,,0,652,
layout-5,e28fdcb with working tree,route,,,,0,644,
layout-6,e28fdcb with working tree,cts,-1.3,-2,5.4,,,14440
layout-6,e28fdcb with working tree,global_route,7.4,0,6.5,0,,
layout-6,e28fdcb with working tree,eco,8.6,0,5.5,0,0,14582
layout-7,e28fdcb with working tree,eco,0.3,0,5.9,0,0,14777
layout-8,e28fdcb with working tree,place,23.4,0,-6.5,,,
layout-8,e28fdcb with working tree,cts,-0.8,-2,5.1,,,14287
layout-8,e28fdcb with working tree,global_route,5.1,0,6.3,0,,
layout-8,e28fdcb with working tree,route,,,,0,0,
layout-8,e28fdcb with working tree,eco,8.6,0,3.0,0,0,14670
layout-9,e28fdcb with working tree,cts,-493.4,-1719098,0.9,,,
layout-10,e28fdcb with working tree,cts,-0.7,-1,-418.0,,,14787
layout-10,e28fdcb with working tree,global_route,-2.9,-8,-29.2,0,,
layout-10,e28fdcb with working tree,eco,-7.7,-17,-24.9,0,0,15373
layout-11,e28fdcb with working tree,cts,0.7,0,-505.7,,,14348
layout-12,4b536ca,cts,0.3,0,6.5,,,14250
layout-12,4b536ca,global_route,4.2,0,-5.4,0,,
layout-12,4b536ca,route,,,,0,0,
layout-12,4b536ca,eco,8.5,0,-2.7,0,0,14592
layout-13a,c3ea58e with working tree,cts,0.0,0,5.9,,,14327
layout-13a,c3ea58e with working tree,global_route,18.3,0,5.0,0,,
layout-13a,c3ea58e with working tree,route,,,,0,1036,
layout-13a,c3ea58e with working tree,eco,19.5,0,5.7,0,1036,14618
layout-13b,c3ea58e with working tree,route,,,,0,0,
layout-13b,c3ea58e with working tree,eco,24.2,0,6.3,0,0,
layout-13c,ab778cb,cts,3.0,0,-11.2,,,14590
layout-13c,ab778cb,global_route,3.2,0,5.0,0,,
layout-13c,ab778cb,route,,,,0,0,
layout-13c,ab778cb,eco,10.7,0,2.1,0,0,14933
eco1-a,working tree before f6c6878 (value-paired patch),eco,8.58,0,2.16,,0,15105
eco1-b,f6c6878 (cone copy; four rounds),eco,-34.86,-4600,-0.68,,0,15381
eco1-c,17a485f (cone copy; eight rounds),eco,-33.86,-4615,1.83,,0,15386
eco1-d,1c6d29c (patch at the terms that the change reaches; two rounds),eco,10.23,0,2.21,,0,14936
layout-14-base,e7998db,place,22.7,0,-4.6,,,
layout-14-base,e7998db,cts,0.2,0,-8.5,,,14560
layout-14-base,e7998db,global_route,7.9,0,4.8,0,,
layout-14-base,e7998db,route,,,,0,0,
layout-14-base,e7998db,eco,6.1,0,1.9,0,0,15034
layout-14c,11f45cf,place,38.4,0,-6.5,,,
layout-14c,11f45cf,cts,3.0,0,5.1,,,14693
layout-14c,11f45cf,global_route,18.0,0,5.1,0,,
layout-14c,11f45cf,route,,,,0,0,
layout-14c,11f45cf,eco,18.3,0,5.6,0,0,15000
layout-14d,5ac12d3 with working tree,place,23.2,0,-4.9,,,
layout-14d,5ac12d3 with working tree,cts,1.6,0,5.1,,,14702
layout-14d,5ac12d3 with working tree,global_route,16.8,0,5.0,0,,
layout-14d,5ac12d3 with working tree,route,,,,0,0,
layout-14d,5ac12d3 with working tree,eco,17.0,0,6.2,0,0,15063
layout-14e,19e589c,place,23.2,0,-4.9,,,
layout-14e,19e589c,cts,0.1,0,5.0,,,14770
layout-14e,19e589c,global_route,-27.6,-936,2.5,0,,
layout-14e,19e589c,route,,,,0,0,
layout-14e,19e589c,eco,10.1,0,6.5,0,0,15094
layout-14f-a,b902052 (first ECO of release 2.0's RTL),eco,14.67,0,4.75,0,0,
layout-14f,33134d0 (port hold buffers and the schedule read by the sign-off's timer),eco,14.67,0,7.34,0,0,14662.7
layout-15a,a521899 (113 gates with 41 copies; chains by location),eco,19.87,0,3.09,,,
layout-15m,dd0ffad RTL (macro gates only; not kept),eco,16.35,0,3.08,,,14619.5
layout-15b-gr,922f741 (113 gates; chains grouped by gate),global_route,-27.88,,5.01,,,
layout-15b,922f741 (113 gates; chains grouped by gate),eco,8.79,0,2.03,0,0,13560.9
layout-15c,7fe75af (no hold repair on global routes),eco,11.13,0,2.02,0,0,13274.7
layout-16a,b59de51 (mended RTL; last macro chain buffer taken off),eco,13.43,0,2.05,,0,13688.1
layout-16b,3791261 (last chain buffer kept as SLVT),eco,13.44,0,2.06,,0,13688.1
layout-16c,860b051 (desc_out_ready cone held in the repair),eco,13.44,0,2.06,,0,13688.0
layout-16d,6c84a55 (start bit only until the start is acknowledged),eco,37.86,0,1.99,,0,13765.3
layout-16e,f6c00b2 (balance buffer off a late register gate),eco,37.93,0,2.00,,0,13747.9
layout-17a,8d39e8b (one start record per epoch),eco,14.79,0,2.22,,0,13612.5
layout-17b,3f8546c (desc_out_ready port buffer sized back up),eco,14.79,0,2.22,,0,13612.5
