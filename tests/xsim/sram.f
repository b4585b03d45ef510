// Simulation models of the kit's SRAM macros, paths from the project root
tb/sram/fakeram7_128x64.sv
tb/sram/fakeram_256x64.sv
tb/sram/fakeram_256x128.sv
