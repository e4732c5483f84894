run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
bank-synth-1,sfw_bank,synthesis,6,0,,,,4867,19873
bank-synth-2,sfw_bank,synthesis,1,0,,,,4749,20067
bank-place-1,sfw_bank,placement,50.2,0,0.9,,,5515,22605
bank-cts-1,sfw_bank,clock tree,18.5,0,14.7,,,5915,26449
bank-place-2,sfw_bank,placement,59.4,0,2.9,,,5526,22708
bank-cts-2,sfw_bank,clock tree,41.3,0,14.8,,,5856,25897
bank-synth-3,sfw_bank,synthesis,2,0,,,,5417,22353
bank-place-3,sfw_bank,placement,34.8,0,0.1,,,6273,25278
bank-cts-3,sfw_bank,clock tree,45.9,0,13.7,,,6685,29221
top-synth-1,almond_sfw,synthesis,-236,-201760,,,,35199,61642
top-synth-2,almond_sfw,synthesis,-344,-141168,,,,37186,58773
top-place-1,almond_sfw,placement,-241.1,-49443.8,,,,,
top-place-2,almond_sfw,placement,-211.3,-45906.0,,,,,
top-place-3,almond_sfw,placement,30.3,0,,,,,
top-place-4,almond_sfw,placement,-115.5,-5026.9,,,,14984,74919
top-place-5,almond_sfw,placement,-113.7,-4894.9,,,,,
bank-grt-1,sfw_bank,global route,24.3,0,15.0,300,,,
bank-route-1,sfw_bank,detailed route,,,,300,6,,
bank-grt-2,sfw_bank,global route,24.5,0,14.7,247,,6717,29920
bank-route-2,sfw_bank,detailed route,,,,247,3,6717,29920
bank-grt-3,sfw_bank,global route,16.3,0,14.8,303,,6732,30115
bank-route-3,sfw_bank,detailed route,25.6,0,13.3,303,0,6732,30115
top-place-6,almond_sfw,placement,15.1,0,,,,15290,77533
top-place-7,almond_sfw,placement,-66.2,-1195.7,,,,15380,76968
top-place-8,almond_sfw,placement,-409.2,-44031.4,,,,15220,76443
top-place-9,almond_sfw,placement,25.4,0,,,,14789,72897
bank-signoff-1,sfw_bank,sign-off,32.5,0,13.1,,0,6732,30110
bank-signoff-2,sfw_bank,sign-off,32.5,0,13.1,,0,6732,30110
bank-signoff-3,sfw_bank,sign-off,32.5,0,13.1,,0,6732,30110
top-cts-1,almond_sfw,clock tree,-32.3,-44.7,-26.9,,,15503,81070
top-cts-2,almond_sfw,clock tree,-45.1,-45.1,-32.8,,,15450,79969
top-cts-3,almond_sfw,clock tree,,,,,,,
top-grt-1,almond_sfw,global route,-39.8,-84.5,-32.0,299,,17559,104939
top-route-1,almond_sfw,detailed route,-28.7,-28.7,-24.2,299,0,17559,104939
top-cts-4,almond_sfw,clock tree,-34.4,-264.5,-26.9,,,15548,81579
top-grt-2,almond_sfw,global route,-42.9,-111.1,-32.4,307,,17539,104709
top-route-2,almond_sfw,detailed route,-32.2,-32.2,-26.1,307,0,17539,104709
top-cts-5,almond_sfw,clock tree,-34.5,-34.5,-26.8,,,15494,80865
top-grt-3,almond_sfw,global route,-43.3,-49.2,-33.6,413,,17470,103541
top-route-3,almond_sfw,detailed route,-31.4,-31.4,-26.0,413,0,17470,103541
top-signoff-1,almond_sfw,sign-off,16.2,0,5.4,,507,17470,103541
top-cts-6,almond_sfw,clock tree,-28.4,-28.4,-23.1,,,15458,80544
top-grt-4,almond_sfw,global route,-37.0,-49.6,-27.7,291,,17525,104383
top-route-4,almond_sfw,detailed route,-26.5,-26.5,-21.9,291,0,17525,104383
bank-place-4,sfw_bank,placement,55.5,0,0.9,,,6215,25185
bank-cts-4,sfw_bank,clock tree,36.2,0,15.0,,,6655,29260
bank-grt-4,sfw_bank,global route,14.5,0,14.9,394,,6724,30030
bank-route-4,sfw_bank,detailed route,27.9,0,13.6,394,0,6724,30030
bank-signoff-4,sfw_bank,sign-off,49.6,0,13.2,,0,6724,30025
top-synth-3,almond_sfw,synthesis,,,,,,,59010
top-place-10,almond_sfw,placement,24.5,0,17.4,,,,
top-cts-7,almond_sfw,clock tree,-25.1,-34.5,-47.6,,,15324,79507
top-grt-5,almond_sfw,global route,-121.7,-42428.3,1.7,104,,17408,105059
top-grt-6,almond_sfw,global route,-34.5,-34.5,-56.7,109,,15584,82343
top-route-5,almond_sfw,detailed route,-22.9,-22.9,-45.6,109,0,15584,82343
top-signoff-3,almond_sfw,sign-off (stopped),,,,,,15584,82343
top-route-6,almond_sfw,detailed route,-27.6,-27.6,-48.2,,58,15831,84873
top-route-7,almond_sfw,detailed route,-20.0,-20.0,-41.4,,0,15686,82054
top-route-8,almond_sfw,detailed route,-30.2,-30.2,-52.9,,0,15795,84354
top-signoff-4,almond_sfw,sign-off,13.8,0,12.4,,0,11961,84350
top-route-9,almond_sfw,detailed route,-31.6,,-51.5,,0,15738,83809
top-signoff-5,almond_sfw,sign-off (layout checks; stopped),-18.4,-126.3,,,,15738,83809
top-route-10,almond_sfw,detailed route,-30.2,-30.2,-52.9,,0,15795,84354
bank-route-5,sfw_bank,detailed route,32.2,0,11.1,551,0,6733,30097
bank-signoff-5,sfw_bank,sign-off,41.4,0,10.8,,0,6733,30092
top-route-11,almond_sfw,detailed route,-23.2,-23.2,-48.6,109,0,15690,83583
top-signoff-6,almond_sfw,sign-off (IR only; banks unpowered),,,,,,,
top-signoff-7,almond_sfw,sign-off (layout checks; banks unpowered),17.0,0,13.5,,,11855,
bank-signoff-6,sfw_bank,sign-off,41.4,0,10.8,,0,6733,30092
top-signoff-8,almond_sfw,sign-off,17.0,0,13.5,,733,11855,83579
bank-route-6,sfw_bank,detailed route,54.6,0,12.9,490,0,6803,30455
bank-signoff-7,sfw_bank,sign-off (ir lvs grid drc only),,,,,0,,
bank-signoff-8,sfw_bank,sign-off (drc only; seed 7),,,,,0,,
bank-route-7,sfw_bank,detailed route,19.0,0,12.0,352,0,6709,29906
bank-signoff-9,sfw_bank,sign-off,38.6,0,12.1,,0,6709,29901
top-route-12,almond_sfw,detailed route,-29.7,-29.7,-46.4,220,0,15792,83613
top-signoff-9,almond_sfw,sign-off,19.9,0,13.7,,0,11957,83609
bank-eco-1,sfw_bank,ECO on the routed bank,,,,,0,6709,29906
bank-eco-signoff-1,sfw_bank,sign-off (record missing),38.6,0,12.1,,0,6709,29901
bank-eco-signoff-2,sfw_bank,sign-off,38.6,0,12.1,,0,6709,29901
top-route-13,almond_sfw,detailed route,-30.4,-30.4,-46.9,214,0,15872,84834
top-signoff-10,almond_sfw,sign-off (stopped after the slack check),,,-3.0,,,,
top-route-14,almond_sfw,detailed route,-29.7,-29.7,-47.0,229,0,15723,83456
top-signoff-11,almond_sfw,sign-off,13.2,0,1.8,,0,11889,83452
top-eco-signoff-4,almond_sfw,sign-off of the ECO (stopped unfinished),,,,,,,
top-eco-signoff-3,almond_sfw,sign-off of the ECO (killed for memory after the frozen check),,,,,,,
top-route-15,almond_sfw,detailed route,-28.0,,,250,,,84498
top-check-15,almond_sfw,sign-off of electrical only (stopped in the clock check),,,,,,,
top-route-16,almond_sfw,detailed route,-28.5,,,275,,,84478
top-route-17,almond_sfw,detailed route,-29.7,-29.7,-47.0,276,0,15942,85011
top-check-17,almond_sfw,sign-off of slack and electrical only,41.2,0,0.4,,,,
top-route-18,almond_sfw,detailed route,-28.4,-28.4,-45.8,276,0,15921,84834
top-route-19,almond_sfw,detailed route (top-route-17's flow rebuilt; same figures),-29.7,-29.7,-47.0,276,0,15942,85011
bank-signoff-11,sfw_bank,sign-off,38.6,0,12.1,,0,6709,29901
top-signoff-12,almond_sfw,sign-off (lost unfinished with the machine's restart),,,,,,,
bank-eco-signoff-3,sfw_bank,sign-off of the ECO (lost unfinished with the machine's restart),,,,,,,
top-route-20,almond_sfw,detailed route,-30.2,-30.2,-43.8,287,0,15894,84638
bank-signoff-12,sfw_bank,sign-off,38.6,0,12.1,,0,6709,29901
bank-eco-signoff-4,sfw_bank,sign-off of the ECO,38.6,0,12.1,,0,6709,29901
top-signoff-13,almond_sfw,sign-off,39.7,0,11.2,,0,12060,84634
top-eco-signoff-5,almond_sfw,sign-off of the ECO (stopped after the slew miss; 21 checks passed by then),,,,,,,
bank-eco-signoff-5,sfw_bank,sign-off of the ECO,38.6,0,12.1,,0,6709,29901
top-eco-signoff-6,almond_sfw,sign-off of the ECO (errors in power ir levels goals),39.7,0,11.2,,0,12060,84634
bank-signoff-13,sfw_bank,sign-off (clean make signoff),38.6,0,12.1,,0,6709,29901
top-signoff-14,almond_sfw,sign-off (clean make signoff),39.7,0,11.2,,0,12060,84634
bank-eco-signoff-6,sfw_bank,sign-off of the ECO (clean make signoff),38.6,0,12.1,,0,6709,29901
top-eco-signoff-7,almond_sfw,sign-off of the ECO (clean make signoff),39.7,0,11.2,,0,12060,84634
bank-signoff-14,sfw_bank,sign-off (clean make signoff at a27dfa0),38.6,0,12.1,,0,6709,29901
top-signoff-15,almond_sfw,sign-off (clean make signoff at a27dfa0),39.7,0,11.2,,0,12060,84634
bank-eco-signoff-7,sfw_bank,sign-off of the ECO (clean make signoff at a27dfa0),38.6,0,12.1,,0,6709,29901
top-eco-signoff-8,almond_sfw,sign-off of the ECO (clean make signoff at a27dfa0),39.7,0,11.2,,0,12060,84634
bank-eco-release-1,sfw_bank,sign-off of the ECO in release mode,38.6,0,12.1,,0,6709,29901
top-eco-release-1,almond_sfw,sign-off of the ECO in release mode,39.7,0,11.2,,0,12060,84634
bank-release-1,sfw_bank,sign-off in release mode,38.6,0,12.1,,0,6709,29901
top-release-1,almond_sfw,sign-off in release mode,39.7,0,11.2,,0,12060,84634
bank-signoff-15,sfw_bank,sign-off (clean make signoff at 62f94f2),38.6,0,12.1,,0,6709,29901
top-signoff-16,almond_sfw,sign-off (clean make signoff at 62f94f2),39.7,0,11.2,,0,12060,84634
bank-eco-signoff-8,sfw_bank,sign-off of the ECO (clean make signoff at 62f94f2),38.6,0,12.1,,0,6709,29901
top-eco-signoff-9,almond_sfw,sign-off of the ECO (clean make signoff at 62f94f2),39.7,0,11.2,,0,12060,84634
top-route-21,almond_sfw,route (first layout on the mended bank),-31.3,-137.0,-27.5,,0,15897,85583
top-route-22,almond_sfw,route (moved clock gates placed by their buffers),-37.7,,-27.1,,,,
top-route-23,almond_sfw,route (port clock paths sized both ways),-35.0,-520.1,-26.2,,0,15913,85566
bank-signoff-16,sfw_bank,sign-off (make signoff at 5e3ba52),46.1,0,12.2,,0,6694,29641
top-signoff-17,almond_sfw,sign-off (make signoff at 5e3ba52),-3.5,-6.1,12.0,,38,12078,85562
bank-eco-signoff-9,sfw_bank,sign-off of the ECO (make signoff-eco at 5e3ba52),46.1,0,12.2,,0,6694,29641
top-eco-signoff-10,almond_sfw,sign-off of the ECO (make signoff-eco at 5e3ba52),-3.5,-6.1,12.0,,38,12078,85562
top-route-24,almond_sfw,route (L2 output and skid registers ungated),-24.5,-97.1,-46.7,,0,16009,87103
bank-signoff-17,sfw_bank,sign-off (make signoff at ab1eea5),35.0,0,10.7,,0,6731,30401
top-signoff-18,almond_sfw,sign-off (make signoff at ab1eea5),10.9,0,12.1,,0,12175,87099
bank-eco-signoff-10,sfw_bank,sign-off of the ECO (make signoff-eco at ab1eea5),35.0,0,10.7,,0,6731,30401
top-eco-signoff-11,almond_sfw,sign-off of the ECO (make signoff-eco at ab1eea5),10.9,0,12.1,,0,12175,87099
