run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,note
first_synthesis,synth,-99.0,-24294.6,,,,18779,2645,ideal clocks before repair; protocol units empty; 1 of 6 SRAMs kept
first_synthesis,synth,-101.5,-21895.4,,,,18858,2565,SRAMs kept; ideal clocks before repair
first_synthesis,floorplan,,,,,,18858,2697,refused: the tag and replay macros do not fit below the banks
first_synthesis,place,34.4,0.0,5.7,,,20542,3231,trial outline at 40% start; estimated wires; ideal clocks
