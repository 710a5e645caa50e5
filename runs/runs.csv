run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct
tile-r1,uncommitted,tile,place,-174.4,-7524.1,19.2,,,3009.7,22516,56.2,6.2
tile-r2,uncommitted,tile,place,-97.6,-1517.3,19.4,,,3002.0,22341,56.0,7.4
tile-r3,uncommitted,tile,place,-3.0,-3.0,10.3,,,3370.2,25410,55.4,7.9
tile-r4,uncommitted,tile,place,54.9,0.0,10.3,,,3370.2,25410,55.4,7.9
tile-r5,uncommitted,tile,place,137.0,0.0,11.8,,,3295.3,23843,55.5,2.4
tile-r6,uncommitted,tile,place,146.4,0.0,19.3,,,3229.2,23089,55.5,1.6
tile-r7,uncommitted,tile,place,9.5,0.0,19.4,,,3311.9,23819,55.5,1.7
tile-r8,580eb93,tile,place,53.1,0.0,19.4,,,3312.0,23819,55.5,1.7
column-r1,uncommitted,column,place,-41.3,-48.7,8.8,,,1670.5,12234,6.1,5.2
column-r2,uncommitted,column,place,2.7,0.0,4.4,,,1680.5,12495,6.3,5.1
column-r3,uncommitted,column,place,-52.9,-201.7,9.9,,,1675.9,12537,6.3,5.0
column-r4,uncommitted,column,place,-52.1,-197.1,10.6,,,1674.3,12531,6.3,5.0
column-r5,uncommitted,column,place,-949.1,-5512.6,-3.4,,,1889.0,12568,7.1,5.1
column-r6,uncommitted,column,place,0.9,0.0,17.3,,,1887.9,12570,7.1,5.1
column-r7,uncommitted,column,place,-0.2,-0.2,15.2,,,1888.7,12600,7.1,5.1
column-r8,uncommitted,column,place,-0.2,-0.2,34.8,,,1937.8,13271,7.3,5.0
column-r9,db344ad,column,place,1.8,0.0,35.8,,,1918.0,13046,7.3,4.3
tile-r11,uncommitted,tile,global route,39.5,0.0,10.0,0,,3473.2,25236,56.5,1.6
tile-r11,uncommitted,tile,detailed route (0 violations; stopped at fill; not saved),,,,0,0,,,,
tile-r12,uncommitted,tile,routed and extracted,46.6,0.0,2.8,0,0,3473.2,25236,56.5,1.6
tile-r13,d683ec4,tile,routed and extracted,46.7,0.0,11.5,0,0,3481.0,25314,56.6,1.6
column-r10,uncommitted,column,clock tree (one session for both corners),-301.9,-1967.6,-25.8,,,2188.3,15314,8.3,4.3
column-r10,uncommitted,column,clock tree (one corner a session; scan tails),48.3,0.0,14.9,,,2173.0,15264,8.2,3.8
column-r10,uncommitted,column,global route (before repair; stopped at EST-0104),26.1,0.0,26.4,0,,2173.0,15264,8.2,3.8
column-r11,uncommitted,column,clock tree,32.3,0.0,15.0,,,2167.3,15203,8.2,3.9
column-r11,uncommitted,column,global route,30.3,0.0,15.0,0,,2179.2,15307,8.2,3.9
column-r11,uncommitted,column,routed and extracted (456 slew violations),-54.1,-474.6,3.7,0,0,2179.2,15307,8.2,3.9
column-r12,uncommitted,column,clock tree,23.4,0.0,15.0,,,2086.5,14470,7.8,3.6
column-r12,uncommitted,column,global route,20.7,0.0,15.0,0,,2096.5,14548,7.9,3.6
column-r12,uncommitted,column,routed and extracted (12 slew violations),-25.6,-89.0,-3.4,0,0,2096.5,14548,7.9,3.7
column-r13,93762ee,column,global route,21.1,0.0,15.0,0,,2093.4,14524,,3.7
column-r13,93762ee,column,routed and extracted (no ECO),-9.6,-16.9,7.1,0,0,2093.4,14524,,3.7
column-r14,0e77a3a,column,clock tree,32.5,0.0,9.4,,,2080.5,14430,,3.7
column-r14,0e77a3a,column,global route,17.2,0.0,11.1,0,,2091.0,14506,,3.7
column-r14,0e77a3a,column,ECO stage routed and extracted,14.1,0.0,9.2,0,0,2095.9,14560,,3.8
make-signoff-r2,a26c148,tile,place,150.9,0.0,19.3,,,3291.9,23574,55.5,1.8
make-signoff-r2,a26c148,tile,clock tree,136.2,0.0,15.0,,,3445.4,24921,56.4,1.7
make-signoff-r2,a26c148,tile,global route,106.9,0.0,12.4,0,,3454.3,25008,56.5,1.7
make-signoff-r2,a26c148,tile,ECO stage routed and extracted,101.1,0.0,5.9,0,0,3469.9,25158,56.6,1.7
make-signoff-r2,a26c148,column,place,-194.3,-895.4,36.5,,,1778.1,11988,,4.3
make-signoff-r2,a26c148,column,clock tree,34.5,0.0,15.0,,,2068.3,14313,,3.8
make-signoff-r2,a26c148,column,global route,20.0,0.0,15.0,0,,2098.2,14571,,4.1
make-signoff-r3,2825343,tile,place,150.9,,19.3,,,3291.9,23574,55.5,1.8
make-signoff-r3,2825343,tile,clock tree,136.2,0.0,15.0,,,3445.4,24921,56.4,1.7
make-signoff-r3,2825343,tile,global route,108.9,0.0,6.3,0,,3455.5,25020,56.5,1.7
make-signoff-r3,2825343,tile,ECO stage routed and extracted,88.6,0.0,1.6,0,0,3469.1,25154,56.6,1.7
make-signoff-r3,2825343,column,place,-191.1,,37.5,,,1778.5,11988,,4.3
make-signoff-r3,2825343,column,clock tree,32.9,0.0,15.0,,,2064.1,14280,,3.8
make-signoff-r3,2825343,column,global route,40.6,0.0,14.1,0,,2098.0,14567,,4.6
make-signoff-r3,2825343,column,ECO stage routed and extracted,55.0,0.0,5.5,0,0,2102.9,14619,,4.6
tile-r14,4fd3141,tile,ECO stage routed and extracted,101.8,0.0,13.0,0,0,3468.7,25144,56.5,1.7
column-r15,4fd3141,column,ECO stage routed and extracted,31.2,0.0,7.0,0,0,2118.4,14733,,3.7
make-signoff-r4,5b94d37,tile,ECO stage routed and extracted,101.8,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r4,5b94d37,column,ECO stage routed and extracted,30.9,0.0,7.1,0,0,2119.6,14743,,3.7
make-signoff-r6,7f680f3,tile,ECO stage routed and extracted,101.8,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r6,7f680f3,column,ECO stage routed and extracted,30.9,0.0,7.1,0,0,2119.6,14743,,3.7
make-signoff-r7,8e2b4a9,tile,ECO stage routed and extracted,101.5,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r7,8e2b4a9,column,ECO stage routed and extracted,46.6,0.0,8.0,0,0,2097.6,14657,,4.1
eco-relock-r1,uncommitted,column,relock ECO routed and extracted,-388.8,,7.3,,,,,,
eco-relock-r2,uncommitted,column,relock ECO routed and extracted,-737.0,,8.0,,,,,,
eco-relock-r3,uncommitted,column,relock ECO routed and extracted,46.9,0.0,7.7,,,2097.1,14653,83.5,4.0
make-signoff-r8,164248d,tile,ECO stage routed and extracted,101.5,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r8,164248d,column,ECO stage routed and extracted,46.6,0.0,8.0,0,0,2097.6,14657,,4.1
eco-relock-r4,164248d,column,relock ECO routed and extracted,46.9,0.0,7.7,,0,2097.1,14653,83.5,4.0
eco-relock-r5,uncommitted,column,relock ECO routed and extracted,46.8,0.0,7.7,,0,2097.1,14653,83.5,4.0
make-signoff-r9,95492fb,tile,ECO stage routed and extracted,101.5,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r9,95492fb,column,ECO stage routed and extracted,46.6,0.0,8.0,0,0,2097.6,14657,,4.1
make-signoff-r9,95492fb,column,relock ECO routed and extracted,46.8,0.0,7.7,,0,2097.1,14653,83.5,4.0
column-r19,a98e547,column,ECO stage routed and extracted,-29.2,-29.2,8.0,,0,2122.5,14793,83.5,3.7
column-r20,6dc24b3,column,ECO stage routed and extracted,19.3,0.0,8.0,,0,2122.4,14793,83.5,3.7
column-r20 sign-off,1e8ef58,tile,sign-off run on the development build,101.5,0.0,13.0,,0,3468.7,25144,56.5,1.7
column-r20 sign-off,1e8ef58,column,sign-off run on the development build,19.3,0.0,5.9,,0,2122.4,14793,83.5,3.6
make-signoff-r10,1e8ef58,tile,ECO stage routed and extracted,101.8,0.0,13.0,0,0,3468.7,25144,56.5,1.7
make-signoff-r10,1e8ef58,column,ECO stage routed and extracted,19.3,0.0,8.0,0,0,2122.4,14793,83.5,3.6
make-signoff-r10,1e8ef58,tile,sign-off run,101.5,0.0,13.0,,0,3468.7,25144,56.5,1.7
make-signoff-r10,1e8ef58,column,sign-off run,19.3,0.0,5.9,,0,2122.4,14793,83.5,3.6
