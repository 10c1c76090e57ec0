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
rtb_tracker,final (sign-off timing),11.5,0,9.6,,,5525,7f9c2cf + flow to GDS and tracker RTL (uncommitted)
calne_rtb,place (free; final partition views),53.0,0,,4,,8289,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,place (spine halves as regions),63.1,0,,45452,,8749,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,cts (free),-62.4,-62.4,10.0,,,9612,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (free; 0.15 held back),,,,52793,,9612,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,place (edge regions; port buffers at pins),50.4,0,,5,,8416,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,cts (edge regions),28.4,0,10.0,,,9056,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (edge regions; full repair),-1351.5,-1153769.5,-323.9,9406,,12304,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (edge regions; no repair),-581.1,-127682.8,-16.1,9,,9056,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (edge regions; M5 pins; setup repair),-179.6,-9863.1,8.8,52,,10143,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,route (edge regions; stopped at 12 min),,,,,26960,10143,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,place (free; port buffers at pins; M5 pins),55.5,0,,3,,8424,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,cts (free; port buffers at pins; M5 pins),15.2,0,9.8,,,9249,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (free; port buffers at pins; M5 pins; setup repair),-574.5,-46602.8,10.3,14,,10964,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,route (free; 9 min bound),,,,,21553,10964,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,place (flow as it stands),52.7,0,,4,,8358,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,cts (flow as it stands),24.4,0,10.0,,,9100,5cb1971 + flow of the work tree (uncommitted)
calne_rtb,grt (flow as it stands; setup repair),-407.0,-14446.3,10.3,36,,10368,5cb1971 + flow of the work tree (uncommitted)
rtb_bank,final (SRAM clocks ahead of the clock gates),9.3,0,5.8,0,0,3142,5c09ec4
rtb_bank,final (pins in the upper 60 um; 55.5% target),4.6,0,10.0,0,0,,b2ceaff
calne_rtb,place (bank pins away from the band; south banks mirrored),60.6,0,,,,,b2ceaff
calne_rtb,cts (bank pins away from the band),-1.1,-1.1,10.0,,,,b2ceaff
calne_rtb,grt (bank pins away from the band; setup repair),-531.0,,10.1,19579,,,b2ceaff
calne_rtb,route (bank pins away from the band),,,,,1279,,b2ceaff
calne_rtb,grt (trial 11: units by side; band repeaters; no rows in the band; setup repair),-11.4,,10.2,,,8221,2d21c21 (trial build on the partition views of b2ceaff)
calne_rtb,final (power grid fixed; no repair on global routes; rounds on extracted wires),-24.1,,0.1,,0,,795b8e3 + flow of 2d21c21 in part (uncommitted)
calne_rtb,place,35.8,0,,,,6967,aa1c471
calne_rtb,cts,-14.2,-29.0,10.0,,,7772,aa1c471
calne_rtb,grt (setup repair),-37.7,-75.2,10.0,127,,8275,aa1c471
calne_rtb,route,,,,,0,8275,aa1c471
calne_rtb,final (extracted; nothing to repair),10.1,0,6.8,,0,8275,aa1c471
calne_rtb,place (BUFx4 port buffers; views with the least register-to-register period),41.6,0,,,,6997,b0d0ab2
calne_rtb,cts,-9.5,-27.4,10.0,,,7692,b0d0ab2
calne_rtb,grt (setup repair),-34.2,-70.6,10.0,136,,8062,b0d0ab2
calne_rtb,route,,,,,0,8062,b0d0ab2
calne_rtb,final (extracted; nothing to repair),11.1,0,10.1,,0,8062,b0d0ab2
calne_rtb,final (hold buffers of the rx_clk inputs trimmed: 48 at 45 ports),,,,,0,8062,277d0d7
rtb_bank,final (SRAM clock lead; chains by clock gate; inputs at the top's launch; no hold padding on global routes),20.2,0,5.9,0,0,2914,288ef7d
rtb_tracker,final (the same; height for 55%),21.8,0,10.2,0,0,5461,288ef7d
calne_rtb,place (write queue of 26; replay slot compare on arrival),19.5,0,,,,12365,b41cce4
calne_rtb,cts,-32.7,,10.1,,,12812,b41cce4
calne_rtb,grt (setup repair),-59.4,,-0.1,487,,12993,b41cce4
calne_rtb,route (extracted),-11.5,-22.7,6.7,,0,12993,b41cce4
calne_rtb,final (kept buffers to SLVT below 0 ps; release 1.0 layout),9.3,0,6.7,,0,12993,2607d29
calne_rtb,final (a port buffer wherever a port meets a gate; kept buffers to SLVT below 20 ps),10.9,0,,,0,13024,77d23d5
rtb_bank,final (port-buffer rule of 77d23d5; release run stopped on the measure),19.1,0,8.4,,0,2996,9d32c57
rtb_bank,cts (write-data port registers on early branches; not kept),19.5,0,10.0,,,,9d32c57 + flow/cts.tcl change (not committed)
rtb_bank,final (HB delay cells for hold repair; not kept),,,,,0,,cb95e46 + flow/setup.tcl change (not committed)
rtb_bank,final (tree latency targets for the write pipeline; not kept),,,,,0,,cb95e46 + flow/cts.tcl change (not committed)
rtb_bank,final (least input delay 30 ps; outputs buffered by driver),18.1,0,7.3,,0,2906,cb95e46
rtb_tracker,final (least input delay 30 ps),34.1,0,9.1,,0,5442,cb95e46
calne_rtb,cts,-36.2,-88.5,10.2,,,12815,cb95e46
calne_rtb,grt (setup repair),-38.9,,0.7,708,,12982,cb95e46
calne_rtb,route (extracted),-26.9,-50.3,3.5,,0,12982,cb95e46
calne_rtb,final (kept buffers to SLVT below 20 ps),11.9,0,3.5,,0,12982,cb95e46
calne_rtb,cts (scan chains through the banks),-24.9,,10.1,,,12801,8ecb11f (release 1.2)
calne_rtb,grt (setup repair),-37.9,,-0.5,,,12976,8ecb11f (release 1.2)
calne_rtb,route (extracted),-17.0,-18.2,3.1,,0,12976,8ecb11f (release 1.2)
calne_rtb,final (kept buffers to SLVT below 20 ps),17.4,0,6.5,,0,13027,8ecb11f (release 1.2)
rtb_bank,cts,21.0,0,10.0,,,,11cd4d4 (release 1.3)
rtb_bank,grt,24.1,0,5.6,,,,11cd4d4 (release 1.3)
rtb_bank,final (before its repair),30.7,,9.7,,0,2825,11cd4d4 (release 1.3)
rtb_tracker,cts,32.0,0,10.1,,,,11cd4d4 (release 1.3)
rtb_tracker,grt,22.5,0,4.9,,,,11cd4d4 (release 1.3)
rtb_tracker,final (before its repair),32.8,,1.8,,0,5328,11cd4d4 (release 1.3)
calne_rtb,cts,-17.6,-17.6,10.2,,,,11cd4d4 (release 1.3)
calne_rtb,grt (setup repair),-41.4,,1.1,,,,11cd4d4 (release 1.3)
calne_rtb,route (extracted),-20.4,,5.8,,0,,11cd4d4 (release 1.3)
calne_rtb,final (kept buffers to SLVT below 20 ps; band repeaters over 288 ps of slew to SLVT),5.0,,,,0,12982,11cd4d4 (release 1.3)
rtb_tracker,place,41.2,,,,,,ab0c5a4 (release 1.4)
rtb_tracker,cts,29.5,0,10.0,,,5206,ab0c5a4 (release 1.4)
rtb_tracker,grt (setup and hold repair),20.5,0,3.2,,,5233,ab0c5a4 (release 1.4)
rtb_tracker,final (nothing to repair),29.2,0,3.7,,0,5233,ab0c5a4 (release 1.4)
calne_rtb,place,61.8,,,,,,ab0c5a4 (release 1.4)
calne_rtb,cts,-8.8,,10.0,,,13478,ab0c5a4 (release 1.4)
calne_rtb,grt (setup repair),-29.5,,-0.1,,,13658,ab0c5a4 (release 1.4)
calne_rtb,route (extracted),22.1,0,6.4,,0,,ab0c5a4 (release 1.4)
calne_rtb,final (155 pins over 300 ps repaired; 28 band near repeaters to BUFx8/BUFx12f SLVT),20.8,,,,0,13762,ab0c5a4 (release 1.4)
rtb_tracker,cts,7.2,0,10.1,,,5215,8d104ba (release 1.5)
rtb_tracker,grt (setup and hold repair),9.9,0,7.2,,,5259,8d104ba (release 1.5)
rtb_tracker,final (nothing to repair),9.5,0,8.5,,0,5259,8d104ba (release 1.5)
calne_rtb,cts,-16.8,,10.1,,,13379,8d104ba (release 1.5)
calne_rtb,grt (setup repair),-45.0,,7.4,,,13579,8d104ba (release 1.5)
calne_rtb,route (extracted),-2.9,,9.0,,0,,8d104ba (release 1.5)
calne_rtb,final (65 pins over their limits repaired; 20 band near repeaters to larger SLVT buffers),20.5,,,,0,13678,8d104ba (release 1.5)
