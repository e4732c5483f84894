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
