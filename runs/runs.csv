run,date,revision,stage reached,WNS ns,TNS ns,hold WNS ns,GR overflow,DRC count,cell area um2,note
001,2026-12-25,base,synthesis,,,,,,463000,first synthesis at DECODE_WIDTH 2; buffers sized down and width set to 1
002,2026-12-25,base,detailed placement,0.264,0.000,,,,429911,ideal clocks; placement density 0.70
002,2026-12-25,b,detailed placement,0.340,0.000,,31389,,428711,ideal clocks; global route of the placement overflows over the macro rows and CLUTs
003,2026-12-25,b,detailed placement,1.809,0.000,,40295,,425534,47% outline; read path in the edge channels; layer adjustments 0.45/0.35/0.10/0.10/0.0; overflow over the macros
004,2026-12-25,b,global placement (failed),,,,,,,partial blockages over channels and CLUT strips; GP stalled at 0.19 overflow; DPL-0036
004,2026-12-25,base,global placement (failed),,,,,,,same partial blockages in the base; DPL-0036
020,2026-12-25,base,global placement,,,,,,,idle power 11.4% of full load (was 18.6%) after holding the fetch arbiter's registers in idle
