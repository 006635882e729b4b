run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
synth-trial,none,synthesis,-63,-4858,,,,41252,11024
synth-1,d5a4193,synthesis,,,,,,41946,
place-1,d5a4193,global placement,123.5,0,,,,52555,12455
route-1,none,detailed route,135.5,0,8.2,0,9,62060,13323
signoff-1,5888bd1,whole sign-off,135.5,0,8.2,0,0,56121,13323
ir-1,592eb78,power and drop checks,120.7,0,6.6,0,0,,
