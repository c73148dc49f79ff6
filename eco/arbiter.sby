# Round-robin bank arbiter; make eco-proof runs it from a copy beside the patched rtl/
[tasks]
prove_2 prove lanes_2
prove_3 prove lanes_3
prove_4 prove lanes_4
cover_2 cover lanes_2
cover_3 cover lanes_3
cover_4 cover lanes_4

[options]
prove: mode prove
cover: mode cover
cover: depth 8

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
lanes_2: read_slang -G NUM_LANES=2 --top arbiter_check arbiter_check.sv bank_arbiter.v
lanes_3: read_slang -G NUM_LANES=3 --top arbiter_check arbiter_check.sv bank_arbiter.v
lanes_4: read_slang -G NUM_LANES=4 --top arbiter_check arbiter_check.sv bank_arbiter.v
prep -top arbiter_check

[files]
arbiter_check.sv
../rtl/bank_arbiter.v
