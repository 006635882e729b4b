run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
synth-trial,none,synthesis,-63,-4858,,,,41252,11024
synth-1,d5a4193,synthesis,,,,,,41946,
place-1,d5a4193,global placement,123.5,0,,,,52555,12455
route-1,none,detailed route,135.5,0,8.2,0,9,62060,13323
signoff-1,5888bd1,whole sign-off,135.5,0,8.2,0,0,56121,13323
ir-1,592eb78,power and drop checks,120.7,0,6.6,0,0,,
hold-1a,none,global route and repair,92.1,0,10.0,0,,60194,
hold-1b,none,global route and repair,97.0,0,10.0,0,,60179,
hold-1c,none,global route and repair,105.2,0,10.1,0,,57481,
hold-1d,none,global route and repair,129.1,0,10.1,0,,56965,
hold-1e,none,global route and repair,134.8,0,10.1,0,,55164,
bus-1,none,detailed route,114.8,0,10.0,0,440,59948,
bus-2,none,detailed route,111.0,0,10.0,0,0,60175,
flow-2,6aeffb7,detailed route,158.0,0,7.8,0,0,56670,
flow-3,6e50b9e,detailed route,140.6,0,9.2,0,0,55188,
signoff-2,6aeffb7,whole sign-off,165.2,0,7.4,0,0,50606,12873
signoff-3,38b61b1,whole sign-off,156.4,0,-1.2,0,0,49124,12780
flow-4,24dcc17,detailed route,134.3,0,8.9,0,0,55111,
signoff-4,24dcc17,whole sign-off,132.8,0,8.1,0,0,49047,12775
release-1.0,929162c,release sign-off,132.8,0,8.1,0,0,49047,12775
gates-1,c7f5673 with the first clock-gate placement,detailed route,151.5,0,9.3,0,0,56111,
power-1a,1a4e48d,detailed route and sign-off power and drop,135.9,0,8.6,0,225,55829,
grid-1,2de1ccc with the new grid and 0.12 um core M5,detailed route and sign-off power and drop,154.2,0,-46.7,0,0,,
grid-2,2de1ccc with the new grid and 0.216 um core M5,detailed route and sign-off power and drop,160.7,0,5.9,0,0,,
flow-5a,652e33f with the new grid and 0.216 um core M5,detailed route,133.9,0,-42.7,0,0,,
flow-5,06a588d,detailed route,105.7,0,6.7,0,0,54503,
signoff-5,06a588d,whole sign-off,114.7,0,7.7,0,0,48439,12692
release-1.1,3cbf327,release sign-off,114.7,0,7.7,0,0,48439,12692
eco-1,a43acf0,ECO on release 1.1 to detailed route,105.7,0,6.8,0,0,49215,
signoff-6,a43acf0,whole sign-off,114.7,0,6.4,0,0,49215,12779
release-1.2,5f14b4d,release sign-off,114.7,0,6.4,0,0,49215,12779
release-1.2-rebuilt,5f14b4d,release 1.2 rebuilt from its commit to detailed route,105.7,0,6.7,0,0,49215,
flow-1g-1,1b498f2 before the west padding,grade to detailed route,86.9,0,-44.5,0,0,53789,
flow-1g-2,1b498f2,grade to detailed route and sign-off timing,34.6,0,8.2,0,0,54679,
flow-1g-3,f9df8ee,grade with spare cells to detailed route,21.0,0,9.2,0,0,54858,
signoff-7 crx_ingress,773c960,whole sign-off,114.7,0,6.4,0,0,49215,12779
signoff-7 crx_ingress_1ghz,773c960,whole sign-off,21.3,0,9.1,0,0,50174,12851
release-1.3-first crx_ingress,e6301fb,release sign-off of the superseded first build,114.7,0,6.4,0,0,49215,12779
release-1.3-first crx_ingress_1ghz,e6301fb,release sign-off of the superseded first build at 1.000 ns (FAIL on the bench),21.6,0,9.1,0,0,50174,12851
flow-1g-4,f7b80a2,grade at 0.999 ns to detailed route,57.5,0,8.6,0,0,55357,
grade-0999 crx_ingress_1ghz,f7b80a2,whole sign-off of the grade in the working tree (record check against signoff-7 failed),58.8,0,6.8,0,0,50852,12962
signoff-8 crx_ingress,f7b80a2,whole sign-off,114.7,0,6.4,0,0,49215,12779
signoff-8 crx_ingress_1ghz,f7b80a2,whole sign-off at 0.999 ns,58.8,0,6.8,0,0,50852,12962
release-1.3 crx_ingress,7a34357,release sign-off,114.7,0,6.4,0,0,49215,12779
release-1.3 crx_ingress_1ghz,7a34357,release sign-off at 0.999 ns,58.8,0,6.8,0,0,50852,12962
eco-1ghz crx_ingress_1ghz,7fe8865,metal-only ECO on spare cells in the working tree (flow's own timing),41.9,0,8.6,0,0,50852,12962
signoff-9 crx_ingress,d7fb55a,whole sign-off,114.7,0,6.4,0,0,49215,12779
signoff-9 crx_ingress_1ghz,d7fb55a,whole sign-off of the ECO at 1.000 ns,59.8,0,6.8,0,0,50852,12962
release-1.4 crx_ingress,46d1c50,release sign-off,114.7,0,6.4,0,0,49215,12779
release-1.4 crx_ingress_1ghz,46d1c50,release sign-off of the ECO at 1.000 ns,59.8,0,6.8,0,0,50852,12962
narrow-1 crx_ingress_narrow,working tree before 768b600 (no pin order table),derivative to detailed route,131.9,0,10.0,0,0,,
narrow-2 crx_ingress_narrow,7487596,derivative placement (flow's own timing),141.3,0,-7.5,,,51626,12540
narrow-2 crx_ingress_narrow,7487596,derivative to detailed route,90.9,0,8.0,0,0,55033,
signoff-10 crx_ingress_narrow,7487596,whole sign-off,100.0,0,7.2,0,0,49791,12906
