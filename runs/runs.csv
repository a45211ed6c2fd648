level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane,lane-02-equiv,11d32f0,place,8.9,0.0,,,,20615
lane,lane-01-place,d798822,place,6.3,0.0,,0,,20162
top,top-01-place,f7529da,place,-137.0,-1917,26.8,0,,6884
lane,lane-03-cts,11d32f0,cts,-1.0,-1.1,8.0,,,20460
lane,lane-04-route,11d32f0,global route,2.0,0.0,7.7,0,,20497
top,top-02-scan,0e6e300,place,0.0,0.0,33.1,,,8389
top,top-03-cts,0e6e300,cts,0.0,0.0,6.0,,,8530
top,top-04-route,0e6e300,route,-83.5,-2608,8.9,1,0,9151
lane,lane-04-route,11d32f0,detailed route,6.1,0.0,3.0,0,0,20497
lane,lane-04-route,11d32f0,repair rounds,2.0,0.0,8.5,0,0,20581
top,top-05-signoff,0e6e300,signoff slack,-3.0,-3.0,8.5,0,0,9318
top,top-05-signoff,0e6e300,signoff slack,0.0,0.0,8.1,0,0,9345
lane,lane-05-signoff,11d32f0,sign-off,4.7,0.0,8.3,0,0,20581
top,top-06-checks,0e6e300,sign-off checks,0.0,0.0,8.1,0,0,9345
lane,lane-06-outline,3e62b4f,trim,0.7,0.0,6.1,0,0,20621
lane,lane-06-outline,3e62b4f,sign-off,0.4,0.0,6.4,0,0,20621
top,top-08-signoff,f69ee00,routed,0.0,0.0,9.1,0,0,9100
top,top-08-signoff,f69ee00,sign-off,0.0,0.0,8.5,0,0,9100
lane,lane-07-grid,7d24997,trim,5.4,0.0,8.5,0,0,20559
lane,lane-07-grid,5c36c3e,trim,11.3,0.0,8.9,0,0,20559
top,top-09-grid,b60db03,routed,0.0,0.0,7.0,0,0,9179
top,top-09-grid,b60db03,sign-off,0.0,0.0,7.2,0,2867,9179
lane,lane-07-grid,5c36c3e,sign-off,15.7,0.0,8.5,0,0,20559
top,top-09-grid,945c525,sign-off,0.0,0.0,7.2,0,0,9179
lane,release-1.1,449f70e,sign-off,4.4,0.0,5.5,0,0,20635
top,release-1.1,449f70e,sign-off,0.0,0.0,7.4,0,0,9243
top,eco-01-status-bist,1796ff7,eco,22.4,0.0,8.6,0,0,9243
lane,eco-02-lane-trial,54998ae,trial eco,2.8,0.0,5.4,0,0,20635
lane,release-1.2,1796ff7,sign-off,4.4,0.0,5.5,0,0,20635
top,release-1.2,1796ff7,sign-off,0.0,0.0,7.4,0,0,9243
lane,release-1.3,b385d27,sign-off,19.7,0.0,5.5,0,0,20875
top,release-1.3,b385d27,sign-off,0.0,0.0,5.0,0,0,9282
lane,speed-01-paths,f5a6aba,sign-off slack at 667 ps,-27.3,,5.5,,,20875
top,speed-01-paths,f5a6aba,sign-off slack at 667 ps,-38.3,,5.0,,,9282
lane,speed-01-paths,0031bd4,sign-off slack at 667 ps (build D),6.3,0.0,7.0,0,,20879
lane,speed-02-grade,1854e51,sign-off slack,6.3,0.0,7.0,0,,20879
top,speed-02-grade,1854e51,sign-off slack,0.0,0.0,8.7,0,,9221
top,eco-04-top-trial,1854e51,trial eco,-0.0,0.0,8.2,0,0,9221
lane,release-1.4,5656ea5,sign-off,6.3,0.0,7.0,0,0,20879
top,release-1.4,5656ea5,sign-off,0.0,0.0,8.7,0,0,9221
lane,release-1.5,12d4028,sign-off,1.5,0.0,5.0,0,0,20797
top,release-1.5,12d4028,sign-off,0.0,0.0,9.2,0,0,9425
lane,release-1.6,e67a9bc,sign-off,1.5,0.0,5.0,0,0,20797
top,release-1.6,e67a9bc,sign-off,0.0,0.0,9.2,0,0,9425
