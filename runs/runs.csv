level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit
rtb_bank,place,58.0,0,,0,,2792,7f9c2cf + flow to GDS (uncommitted)
rtb_bank,cts,20.8,0,9.8,,,3157,7f9c2cf + flow to GDS (uncommitted)
rtb_bank,grt,17.2,0,10.0,0,,3227,7f9c2cf + flow to GDS (uncommitted)
rtb_bank,final (flow),21.0,0,8.1,0,0,3227,7f9c2cf + flow to GDS (uncommitted)
rtb_bank,final (sign-off timing),31.7,0,1.5,,,3227,7f9c2cf + flow to GDS (uncommitted)
rtb_tracker,place,49.4,0,,0,,5386,7f9c2cf + flow to GDS and tracker RTL (uncommitted)
rtb_tracker,cts,28.8,0,10.0,,,5496,7f9c2cf + flow to GDS and tracker RTL (uncommitted)
rtb_tracker,grt,14.5,0,10.1,0,,5525,7f9c2cf + flow to GDS and tracker RTL (uncommitted)
rtb_tracker,final (flow),13.1,0,9.4,0,0,5525,7f9c2cf + flow to GDS and tracker RTL (uncommitted)
