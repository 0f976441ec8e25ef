run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,cells,area_um2,utilization_pct,drc_markers
01-synth-rvt-fast-arcs,2026-12-25,uncommitted,synth,,,,,66497,18585,,
02-place-scan-enable,2026-12-25,uncommitted,place,-3.9,-11.9,-11.3,,69487,20079,47,
03-place-first,2026-12-25,uncommitted,place,-3.8,-8.0,-11.4,0,70636,20306,47.2,
06-place-depth4,2026-12-25,c162a31,place,3.8,0.0,-10.7,,66745,20104,47,
08-scan-stitch,2026-12-25,uncommitted,scan,-9.8,-43.9,-7.2,,66874,20125,47,
09-clock-tree,2026-12-25,uncommitted,clock,-77.4,-445.7,-2.2,,80142,21517,51,
10-global-route,2026-12-25,uncommitted,groute,-86.4,-5774.7,-12.6,0,80142,21517,51,
11-ci-check,2026-12-25,7dc60f3,place,-27.9,-178.5,-9.3,,66797,20129,47,
12a-clock-ndr-none-margin15,2026-12-26,7dc60f3,clock,-136.3,-2779.1,-71.8,,86438,22008,,
12b-clock-tryC,2026-12-26,7dc60f3,clock,-146.2,-2179.9,-60.2,,80174,21556,,
12c-clock,2026-12-26,4e68e61,clock,-72.7,-2791.9,2.0,,79407,21509,,
13-global-route,2026-12-26,96c6fab,groute,-108.9,-7535.8,-4.2,0,80466,21591,,
14-route-probe,2026-12-26,96c6fab,route,-69.1,-2412.6,-10.3,0,80466,21591,50.7,91
15a-place-66bfce6,2026-12-26,66bfce6,place,-10.0,-80.5,-1.3,,,,,
15b-clock-66bfce6,2026-12-26,66bfce6,clock,-96.1,-6184.6,-2.8,,84106,22084,,
15c-groute-66bfce6,2026-12-26,66bfce6,groute,,,,404,,,,
15d-place-weight-cap,2026-12-26,66bfce6,place,37.6,0.0,-12.2,,,,,
15e-clock-weight-cap,2026-12-26,ce5ff74,clock,10.1,0.0,-3.3,,80924,,,
15f-groute-weight-cap,2026-12-26,ce5ff74,groute,,,,32,,,,
15g-groute-adjust-0.15,2026-12-26,66bfce6,groute,-27.2,-1170.6,-2.2,0,81647,21632,,
16a-place-grid-vias,2026-12-26,4b20ba1,place,37.6,0.0,-12.2,,67148,20139,47,
16b-clock-balance,2026-12-26,c2fc173,clock,4.0,0.0,-5.7,,81150,21607,51,
16c-groute-balance,2026-12-26,c2fc173,groute,1.0,0.0,-1.0,0,81807,21658,51,
17a-route-r16route,2026-12-26,e9b04ca,route,-43.8,-540.9,-17.3,0,81807,21658,50.9,0
17b-eco-r16eco,2026-12-26,60f2f54,eco,-17.5,-86.4,-5.0,0,82215,21688,,
18a-place-r18,2026-12-26,5e9a865,place,21.3,0.0,-11.3,,67762,20215,47,
18b-clock-r18,2026-12-26,90ce6c7,clock,-8.0,-15.5,-68.2,,78140,21609,51,
18c-groute-r18,2026-12-26,10b280a,groute,-24.8,-297.4,-0.2,0,79051,21706,51,
18d-route-r18,2026-12-26,10b280a,route,-15.8,-130.1,-7.4,0,79051,21706,51,0
18e-eco-reroute-r18,2026-12-26,c20d948,eco,-114.0,-8013.0,-14.4,0,80047,21808,51,
18f-signoff-r18,2026-12-26,e73dac5,final,-15.8,-130.1,-7.4,0,79051,21706,51.0,0
20a-eco-vt-r19,2026-12-26,723917f,eco,2.7,0.0,3.7,0,79051,21706,51,0
20b-signoff-r19,2026-12-26,61a89c4,final,2.7,0.0,3.7,0,79051,21706,51.0,0
20c-signoff-r20-clean,2026-12-26,6d56d45,final,1.9,0.0,3.5,0,79050,21706,51.0,0
20d-signoff-r21-clean,2026-12-27,717f297,final,1.9,0.0,3.5,0,79050,21706,51.0,0
21a-groute-t1,2026-12-27,uncommitted,groute,-6.6,-20.5,3.2,0,74423,21233,50,
21b-groute-t2,2026-12-27,af0ed74,groute,6.0,0.0,1.8,0,74708,21261,50,
21c-groute-r22,2026-12-27,8ce5cff,groute,1.7,0.0,-0.2,0,74706,21261,50,
21d-route-r22,2026-12-27,8ce5cff,route,-0.9,-0.9,-2.3,0,74706,21261,50,0
21e-eco-r22,2026-12-27,8ce5cff,eco,14.1,0.0,2.5,0,74706,21261,50,0
21f-signoff-r22,2026-12-27,d0e4e98,final,14.1,0.0,6.1,0,74706,21261,49.9,0
21g-groute-r23,2026-12-27,417810e,groute,5.3,0.0,-8.1,0,74813,21272,50,
21h-route-r23,2026-12-27,417810e,route,-7.6,-18.3,-3.9,0,74813,21272,50,0
21i-eco-r23,2026-12-27,417810e,eco,10.3,0.0,6.3,0,74813,21272,50,0
21j-signoff-r23,2026-12-27,c2457bd,final,10.3,0.0,6.3,0,74813,21272,49.9,0
22a-groute-c1,2026-12-27,uncommitted,groute,5.5,0.0,1.3,0,76398,21456,50,
22b-place-r24,2026-12-27,c4bbae4,place,21.3,0.0,-11.3,,69432,20405,48,
22c-groute-r24,2026-12-27,c4bbae4,groute,-6.4,-6.4,-6.0,0,76512,21472,50,
22d-route-r24,2026-12-27,c4bbae4,route,-19.8,-267.1,-7.0,0,76512,21472,50,0
22e-eco-r24,2026-12-27,c4bbae4,eco,12.0,0.0,5.5,0,76512,21472,50,0
22f-signoff-r24,2026-12-27,bee6134,final,12.0,0.0,4.8,0,76512,21472,50.4,0
23a-idle-eco-copy,2026-12-27,uncommitted,idle,-50.9,-5364.9,6.3,,74899,,,0
23b-idle-eco-r24,2026-12-27,uncommitted,idle,11.9,0.0,5.5,,76512,,,0
23c-idle-eco-r24,2026-12-27,d51bff6,idle,11.9,0.0,5.5,,76512,,,0
23c-signoff-idle,2026-12-27,d51bff6,final,11.9,0.0,5.5,0,76512,21472,50.4,5
23d-idle-eco-r24,2026-12-27,1ea0fb2,idle,12.0,0.0,5.4,,76512,,,0
23e-signoff-idle,2026-12-28,1ea0fb2,final,12.0,0.0,3.3,0,76512,21472,50.4,0
24a-recover-r26,2026-12-28,d44a476,recover,0.5,,0.3,0,78801,,,
24b-eco-r27,2026-12-28,84b1b3d,eco,10.5,0.0,-1.7,0,77026,12227,50.6,
24c-groute-r28,2026-12-28,76dc8da,groute,-36.9,-1492.7,1.3,0,78026,12422,,
24d-route-r28,2026-12-28,76dc8da,route,-32.6,-694.6,-0.2,0,78026,12422,,0
24e-signoff-r28,2026-12-28,cf3c5c2,final,10.1,0.0,-0.1,0,78026,12422,51.0,0
24f-eco-r28e,2026-12-28,1da0682,eco,10.1,0.0,2.1,0,78026,12422,,
24g-signoff-r28e,2026-12-28,b27496d,final,10.1,0.0,2.1,0,78026,12422,51.0,0
25a-groute-r29,2026-12-28,aba0d65,groute,-36.9,-1492.7,1.3,0,78039,12423,,
25b-route-r29,2026-12-28,aba0d65,route,-36.8,-717.9,-0.8,0,78039,12423,,0
25c-eco-r29-first,2026-12-28,aba0d65,eco,10.1,0.0,1.6,0,78039,12423,,
25d-eco-r29,2026-12-28,c972a36,eco,10.1,0.0,6.0,0,78039,12423,,
25e-signoff-r29,2026-12-29,669ff2a,final,10.1,0.0,6.0,0,78039,12423,51.0,0
25f-signoff-r30,2026-12-29,669ff2a,final,10.1,0.0,6.0,0,78039,12423,51.0,0
26a-groute-r31,2026-12-29,486bf25,groute,-51.3,-231.4,-2.7,0,78016,12391,,
26b-route-r31,2026-12-29,486bf25,route,-44.4,-339.7,-3.0,0,78016,12391,,0
26c-eco-r31,2026-12-29,486bf25,eco,10.0,0.0,-0.9,0,78016,12391,,
26d-signoff-r31,2026-12-30,486bf25,final,10.0,0.0,-0.9,0,78016,12391,50.9,0
26e-eco-r31b,2026-12-30,f2f8e63,eco,10.0,0.0,6.3,0,78018,12391,,0
26f-signoff-r31b,2026-12-30,fe6a5d1,final,10.0,0.0,6.3,0,78018,12391,50.9,0
26g-groute-r32,2026-12-30,ef7376a,groute,-62.1,-265.8,-5.0,0,78015,12391,,
26h-route-r32,2026-12-30,ef7376a,route,-38.1,-193.7,-3.1,0,78015,12391,,0
26i-eco-r32b,2026-12-30,3c4d8ad,eco,10.1,0.0,6.0,0,78020,12391,,0
26j-signoff-r32b,2026-12-30,2167b86,final,10.1,0.0,6.0,0,78020,12391,50.9,0
27a-groute-r33,2026-12-30,5a8c2cc,groute,-62.1,-265.8,-5.0,0,78015,12391,,
27b-route-r33,2026-12-30,5a8c2cc,route,-38.1,-193.7,-3.1,0,78015,12391,,0
27c-eco-r33,2026-12-30,5a8c2cc,eco,10.1,0.0,6.0,0,78020,12391,,0
27d-signoff-r33,2026-12-30,5a8c2cc,final,10.1,0.0,6.0,0,78020,12391,50.9,0
