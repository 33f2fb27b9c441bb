# Bit 16 of the FFE's registered carry-save sum, for each of the four symbols, can be 0 and can
# be 1: every proof below must fail with a model. Run from the project root:
#   yosys -s tests/formal/ffe_sum_bit.ys
# The clock gates are read as plain wires, since only the sum's logic matters here.
read_slang --top tile_ffe --single-unit -Irtl rtl/rxdsp_pkg.sv tests/formal/clock_gate_wire.sv rtl/tile_ffe_csa.sv rtl/tile_ffe.sv
hierarchy -top tile_ffe
proc; flatten; memory; opt_clean; async2sync
sat -seq 1 -prove cs_s[16] 1'b0
sat -seq 1 -prove cs_s[16] 1'b1
sat -seq 1 -prove cs_s[36] 1'b0
sat -seq 1 -prove cs_s[36] 1'b1
sat -seq 1 -prove cs_s[56] 1'b0
sat -seq 1 -prove cs_s[56] 1'b1
sat -seq 1 -prove cs_s[76] 1'b0
sat -seq 1 -prove cs_s[76] 1'b1
