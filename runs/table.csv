run,date,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,commit
cts_channel-synth-1,2026-12-22,cts_channel,synth,-18,,,,,4567,34066,fdf6589-dirty
cts_channel-synth-2,2026-12-22,cts_channel,synth,-11,,,,,4420,32659,fdf6589-dirty
cts_group-synth-1,2026-12-22,cts_group,synth,-109,,,,,5918,31043,fdf6589-dirty
cts_channel-place-1,2026-12-22,cts_channel,place,41.6,0,,,,5111,37793,fdf6589-dirty
