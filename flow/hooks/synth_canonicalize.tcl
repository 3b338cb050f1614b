# ============================================================================
# synth_canonicalize.tcl
# Memories mapped to registers word by word, as the RTL writes them
# ============================================================================
# The register file's counter array (four 32-bit words, each read at a
# constant index) is the design's only memory. Synthesis's memory pass
# otherwise widens it into two 64-bit words, so that the netlist register
# counter[A][32i+b] holds RTL counter[2A+i][b] and no register keeps its RTL
# name. Mapped here without widening, every register of the array keeps the
# name and width of the RTL word, and the rest of synthesis finds no memory.
# The processes are already converted when this hook runs. In Tcl, yosys's
# own commands go through 'yosys', since 'proc' is a Tcl command.
yosys memory -nowiden
