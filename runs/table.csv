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
