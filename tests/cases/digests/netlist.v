netlist
