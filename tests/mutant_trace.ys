# Search from reset for a beat on which range_valid or commit_accepted
# differ. Unreset registers start at zero in both copies, which is one
# state they can power up in.
read_slang gold/wishram_pkg.sv gold/unit.sv --top rpt_unit
rename rpt_unit gold
read_slang gate/wishram_pkg.sv gate/unit.sv --top rpt_unit
rename rpt_unit gate
proc
memory
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -seq 10 -set-at 1 in_rst 1 -set-init-zero -prove gold_range_valid gate_range_valid -prove gold_commit_accepted gate_commit_accepted -show-inputs -show-outputs miter
