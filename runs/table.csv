run,date,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,commit
cts_channel-synth-1,2026-12-22,cts_channel,synth,-18,,,,,4567,34066,fdf6589-dirty
cts_channel-synth-2,2026-12-22,cts_channel,synth,-11,,,,,4420,32659,fdf6589-dirty
cts_group-synth-1,2026-12-22,cts_group,synth,-109,,,,,5918,31043,fdf6589-dirty
cts_channel-place-1,2026-12-22,cts_channel,place,41.6,0,,,,5111,37793,fdf6589-dirty
cts_channel-place-2,2026-12-22,cts_channel,place,34.7,0,,,,5031,36632,563f668-dirty
cts_channel-early-2,2026-12-22,cts_channel,early,,,,,,,,563f668-dirty
cts_group-synth-2,2026-12-22,cts_group,synth,-223,,,,,5913,30848,563f668-dirty
cts_group-place-1,2026-12-22,cts_group,place,-357.1,-14714.8,,,,,,563f668-dirty
cts_group-place-2,2026-12-22,cts_group,place,49.8,0,,,,8790,60719,563f668-dirty
cts_group-early-1,2026-12-22,cts_group,early,,,,,,,,563f668-dirty
cts_group-early-2,2026-12-22,cts_group,early,,,,,,,,563f668-dirty
cts_channel-equiv-1,2026-12-22,cts_channel,equivalence,,,,,,,,c94dfb2-dirty
cts_group-equiv-1,2026-12-22,cts_group,equivalence,,,,,,,,c94dfb2-dirty
cts_group-equiv-2,2026-12-22,cts_group,equivalence,,,,,,,,c94dfb2-dirty
cts_channel-grt-1,2026-12-22,cts_channel,grt,,,,,,,,9045731-dirty
cts_channel-route-1,2026-12-22,cts_channel,route,18.4,0,9.2,0,0,5962,36499,9045731-dirty
cts_channel-signoff-slack-1,2026-12-22,cts_channel,signoff-slack,25.3,0,-35.7,,,,,9045731-dirty
cts_channel-signoff-slack-2,2026-12-22,cts_channel,signoff-slack,27.5,0,-39.0,,,,,9045731-dirty
cts_channel-signoff-slack-3,2026-12-22,cts_channel,signoff-slack,29.7,0,-37.4,,,,,9045731-dirty
cts_group-route-1,2026-12-22,cts_group,route,26.9,0,-31.0,38,0,63072,61227,9045731-dirty
cts_channel-route-2,2026-12-22,cts_channel,route,16.0,0,9.4,0,0,5961,36499,9045731-dirty
cts_group-route-2,2026-12-22,cts_group,route,-0.2,-0.2,-10.8,39,0,62923,58859,9045731-dirty
cts_group-route-3,2026-12-22,cts_group,route,11.1,0,-10.8,21,0,62701,57305,9045731-dirty
cts_channel-signoff-whole-0,2026-12-23,cts_channel,signoff,29.7,0,-37.4,,,,,3f2db31
cts_channel-route-3,2026-12-23,cts_channel,route,,,,,0,,,cf799c0-dirty
cts_channel-route-4,2026-12-23,cts_channel,route,-1.6,-3.7,5.6,3,0,5952,36352,cf799c0-dirty
cts_channel-signoff-slack-4,2026-12-23,cts_channel,signoff-slack,,,,,,,,cf799c0-dirty
cts_group-route-4,2026-12-23,cts_group,route,-133.7,-2325.5,9.4,29,0,,63278,cf799c0-dirty
cts_group-route-5,2026-12-23,cts_group,route,6.2,0,7.5,45,0,60789,58867,cf799c0-dirty
cts_channel-signoff-whole-1,2026-12-23,cts_channel,signoff,6.6,0,6.1,,,,,d4857b6-dirty
cts_group-signoff-whole-1,2026-12-23,cts_group,signoff,-36.7,,-6.0,,,,,d4857b6-dirty
cts_channel-route-5,2026-12-23,cts_channel,route,-23.5,-485.1,9.2,,0,,,bd65949-dirty
cts_channel-signoff-slack-5,2026-12-23,cts_channel,signoff-slack,-16.9,,,,,,,bd65949-dirty
cts_group-route-6,2026-12-23,cts_group,route,4.7,0,-1.7,8,0,,,bd65949-dirty
cts_group-signoff-slack-6,2026-12-23,cts_group,signoff-slack,-16.7,,1.5,,,,,bd65949-dirty
cts_channel-route-6,2026-12-23,cts_channel,route,-78.5,-2079.5,9.1,,0,,,bd65949-dirty
cts_channel-route-7,2026-12-23,cts_channel,route,12.1,0,10.8,,0,,,bd65949-dirty
cts_channel-route-8,2026-12-23,cts_channel,route,12.2,0,10.8,,0,,,cd18762-dirty
cts_channel-signoff-slack-8,2026-12-23,cts_channel,signoff-slack,,,,,,,,cd18762-dirty
cts_group-route-9,2026-12-23,cts_group,route,-36.1,-74.5,9.4,,0,,,cd18762-dirty
cts_group-signoff-slack-9,2026-12-23,cts_group,signoff-slack,-37.5,,-5.1,,,,,cd18762-dirty
cts_group-route-10,2026-12-23,cts_group,route,19.6,0,9.7,,0,,,ad03868
cts_group-signoff-slack-10,2026-12-23,cts_group,signoff-slack,,,,,,,,ad03868
cts_channel-signoff-whole-2,2026-12-23,cts_channel,signoff,19.8,0,10.8,,,,,ad03868
cts_group-signoff-whole-2,2026-12-23,cts_group,signoff,,,,,,,,ad03868
cts_channel-route-9,2026-12-23,cts_channel,route,11.4,0,11.0,2,0,5996,36576,874c27b
cts_channel-signoff-whole-3,2026-12-23,cts_channel,signoff,14.5,0,10.9,,,,,874c27b
cts_group-route-11,2026-12-23,cts_group,route,-13.7,-31.1,6.0,,0,,,874c27b
cts_group-route-12,2026-12-23,cts_group,route,10.9,0,5.3,,0,,,4cfb9b6
cts_group-signoff-slack-11,2026-12-23,cts_group,signoff-slack,0.2,,-14.0,,,,,4cfb9b6
cts_group-route-13,2026-12-23,cts_group,route,-12.8,,,,0,,,4cfb9b6-dirty
cts_group-route-14,2026-12-23,cts_group,route,-12.0,-17.0,9.7,114,0,61377,65487,1cf7705
cts_group-signoff-slack-12,2026-12-23,cts_group,signoff-slack,,,,,,,,1cf7705
ci-3,2026-12-23,both,ci,,,,,0,,,7785359
cts_group-signoff-whole-3,2026-12-23,cts_group,signoff,1.6,0,1.6,,,,,1cf7705
flat-reports-1,2026-12-23,both,flat-timing,-36.0,-65.6,-93.3,,,,,1cf7705
cts_channel-route-11,2026-12-23,cts_channel,route,11.5,0,10.9,0,0,,36548,a9a91e7
cts_channel-signoff-whole-7,2026-12-23,cts_channel,signoff,19.2,0,10.9,,,,,a9a91e7
cts_group-route-32,2026-12-23,cts_group,route,12.3,0,6.4,80,0,,,a9a91e7-dirty
flat-reports-2,2026-12-23,both,flat-timing,-10.7,-57.9,8.2,,,,,a9a91e7-dirty
cts_group-route-33,2026-12-23,cts_group,route,21.7,0,6.4,55,0,,,a9a91e7-dirty
cts_channel-route-12,2026-12-23,cts_channel,route,11.5,0,10.9,0,0,,36548,6f7dbe6
cts_channel-signoff-whole-8,2026-12-23,cts_channel,signoff,19.2,0,10.9,,,,,6f7dbe6
cts_group-route-34,2026-12-23,cts_group,route,21.9,0,8.0,58,0,,,6f7dbe6
flat-reports-3,2026-12-23,both,flat-timing,11.1,0,4.5,,,,,6f7dbe6
cts_group-signoff-whole-7,2026-12-23,cts_group,signoff,,,-11.7,,,,,6f7dbe6
ci-4,2026-12-23,both,ci,,,,,,,,c8fff68
cts_group-route-35,2026-12-23,cts_group,route,11.5,0,8.0,58,0,,,98f578e
ci-5,2026-12-23,both,ci,,,,,,,,01bbf91
cts_channel-signoff-whole-9,2026-12-23,cts_channel,signoff,19.2,0,10.9,,,,,01bbf91
flat-reports-4,2026-12-23,both,flat-timing,11.1,0,4.6,,,,,98f578e
ci-6,2026-12-23,both,ci,,,,,,,,848f4ab
cts_group-signoff-whole-8,2026-12-23,cts_group,signoff,11.7,0,-13.3,,,,,848f4ab
ir-2,2026-12-23,cts_group,ir-spread,,,,,,,,848f4ab
cts_channel-route-13,2026-12-23,cts_channel,route,21.4,0,11.2,1,0,,,2f00cbb-dirty
cts_channel-signoff-whole-10,2026-12-23,cts_channel,signoff,21.4,0,11.2,,,,,2f00cbb-dirty
cts_group-route-36,2026-12-23,cts_group,route,-43.1,,7.7,21,0,,,2f00cbb-dirty
cts_group-route-37,2026-12-23,cts_group,route,,,,,0,,,2f00cbb-dirty
ir-3,2026-12-23,cts_group,ir-spread,,,,,,,,2f00cbb-dirty
cts_channel-route-14,2026-12-23,cts_channel,route,22.8,0,9.7,,0,,,2f00cbb-dirty
cts_group-route-38,2026-12-23,cts_group,route,2.5,,4.4,75,0,,,2f00cbb-dirty
cts_group-route-39,2026-12-23,cts_group,route,2.4,,9.2,,0,,,2f00cbb-dirty
cts_channel-route-16,2026-12-23,cts_channel,route,17.5,0,11.7,,0,,,2f00cbb-dirty
cts_group-route-40,2026-12-23,cts_group,route,-4.5,-4.5,6.4,75,0,,,2f00cbb-dirty
cts_group-route-41,2026-12-23,cts_group,route,-4.5,-4.5,6.4,75,0,,,2f00cbb-dirty
ir-4,2026-12-23,cts_group,ir-spread,,,,,,,,de2a08e
release-1.1-signoff,2026-12-23,both,signoff,-4.5,-4.5,6.4,75,0,,,de2a08e
cts_channel-signoff-release-1.2,2026-12-24,cts_channel,signoff,17.5,0,11.7,,0,,,c606c90
cts_group-signoff-release-1.2,2026-12-24,cts_group,signoff,1.6,0,8.1,,0,9870.5,,c606c90
eco1-2,2026-12-24,cts_group-eco1,eco,-119.6,,8.1,,0,,78,d31e359-dirty
eco1-3,2026-12-24,cts_group-eco1,eco,1.1,,8.1,,0,,85,d31e359-dirty
eco1-5,2026-12-24,cts_group-eco1,eco,1.6,,8.1,,0,,118,49c2730
eco1-7,2026-12-24,cts_group-eco1,signoff,1.6,0,8.1,,0,9874.8,95,ef9bd09
ci-5,2026-12-24,both,ci,,,,,,,,49c2730
cts_group-route-ftl0,2026-12-24,cts_group,route,1.6,,8.1,,0,,,818e94f
cts_group-route-ftl1,2026-12-24,cts_group,route,1.6,,8.1,,0,,,1696fec-dirty
cts_group-route-ftl2,2026-12-24,cts_group,route,1.6,0,8.1,,0,,,2ae923b-dirty
cts_channel-signoff-release-1.3,2026-12-24,cts_channel,signoff,18.4,0,11.6,3,0,5231.4,36719,f2385e3
cts_group-signoff-release-1.3,2026-12-24,cts_group,signoff,2.5,0,9.1,41,0,9871.9,61710,f2385e3
cts_group-eco1-signoff-release-1.3,2026-12-24,cts_group-eco1,signoff,2.5,0,7.7,,0,9876.0,,f2385e3
cts_channel-signoff-release-1.3-2,2026-12-24,cts_channel,signoff,18.4,0,11.6,3,0,5231.4,36719,efd5a7f
cts_group-signoff-release-1.3-2,2026-12-24,cts_group,signoff,2.5,0,9.1,41,0,9871.9,61710,efd5a7f
cts_group-eco1-signoff-release-1.3-2,2026-12-24,cts_group-eco1,signoff,2.5,0,7.7,,0,9876.0,,efd5a7f
branches-a,2026-12-24,cts_group,signoff-slack,1.4,0,6.7,37,,,,efd5a7f-dirty
ci-7,2026-12-24,both,ci,,,,,,,,efd5a7f
ci-8,2026-12-24,both,ci,,,,,,,,f56bac6
ci-9,2026-12-24,both,ci,,,,,,,,8630238
p1,2026-12-24,both,power-trial,,,,,,,,ee2ea40-dirty
p2,2026-12-24,both,power-trial,7.9,0,7.6,,,,,ee2ea40-dirty
p2c,2026-12-24,both,power-trial,4.6,0,9.25,,,,,ee2ea40-dirty
p2d,2026-12-24,both,power-trial,,,,,,,,ee2ea40-dirty
p3,2026-12-24,cts_channel,tree-placement,,,,,,,,5d4c727-dirty
m14,2026-12-24,both,build,,,,26,0,,,780dfe9
release-1.4-signoff-0,2026-12-25,cts_channel,signoff,22.0,0,12.2,,0,,,aa5a949
release-1.4-signoff,2026-12-25,cts_channel,signoff,22.0,0,12.2,9,0,5213.2,31667,780dfe9
release-1.4-signoff,2026-12-25,cts_group,signoff,4.6,0,9.3,26,0,10024.3,31798,780dfe9
release-1.4-signoff,2026-12-25,cts_group-eco1,signoff,-14.2,-28.3,9.3,,0,10084.6,31807,780dfe9
release-1.4.1-signoff,2026-12-25,cts_channel,signoff,22.0,0,12.2,9,0,5213.2,31667,027d104
release-1.4.1-signoff,2026-12-25,cts_group,signoff,4.6,0,9.3,26,0,10024.3,31798,027d104
release-1.4.1-signoff,2026-12-25,cts_group-eco1,signoff,4.6,0,9.3,,0,10065.5,31807,027d104
base,2026-12-25,cts_group,route,7.6,0,,26,0,,,67c6318
m15-run-register,2026-12-25,cts_group,grt,-34.4,-1231.4,,81,,,,e5b1a43-dirty
m15-phase-copies,2026-12-25,cts_group,route,9.8,0,,17,0,,,e5b1a43-dirty
m15-fewest-first,2026-12-25,cts_group,grt,10.0,0,,16,,,,e5b1a43
m15-divider-region,2026-12-25,cts_group,route,7.7,0,9.4,17,0,,,fbbd09e
m15-lockup-root,2026-12-25,cts_group,route,7.1,0,10.7,63,0,,,cd67d72
m15-lockup-leaf,2026-12-25,cts_channel,route,19.6,0,10.0,5,0,5286.5,31781,b64b935
m15-lockup-leaf,2026-12-25,cts_group,route,9.3,0,10.7,60,0,,,b64b935
release-1.5-signoff,2026-12-25,cts_channel,signoff,19.6,0,10.0,5,0,5286.5,31781,a761ae5
release-1.5-signoff,2026-12-25,cts_group,signoff,9.3,0,10.7,60,0,10875.7,32998,a761ae5
release-1.5-signoff,2026-12-25,cts_group-eco1,signoff,-856.2,,,,0,,,a761ae5
eco1-4,2026-12-26,cts_group-eco1,signoff-slack,9.3,0,10.7,,,,,76f5018
m16-decoder-hold,2026-12-26,cts_group,route,4.7,0,9.1,,0,,,b0f080f
m17-scan-enable-pins,2026-12-26,cts_group,route,8.9,0,9.5,10,0,,,f85e7a5
m17-eco1,2026-12-26,cts_group-eco1,signoff-slack,8.9,0,9.5,,,,,324c282
release-1.6-signoff,2026-12-26,cts_channel,signoff,19.6,0,10.0,5,0,5286.5,31781,105b983
release-1.6-signoff,2026-12-26,cts_group,signoff,8.9,0,9.5,10,0,10654.5,33402,105b983
release-1.6-signoff,2026-12-26,cts_group-eco1,signoff,8.9,0,9.5,,0,10683.4,32837,099d6e7
release-1.6-signoff-2,2026-12-26,cts_channel,signoff,19.6,0,10.0,5,0,5286.5,31781,0a7ba83
release-1.6-signoff-2,2026-12-26,cts_group,signoff,8.9,0,9.5,10,0,10654.5,33402,0a7ba83
release-1.6-signoff-2,2026-12-26,cts_group-eco1,signoff,8.9,0,9.5,,0,10683.4,32837,0a7ba83
