# rpt_unit against its mutated copy, each read with its own package
read_slang gold/wishram_pkg.sv gold/rpt_unit.sv --top rpt_unit
rename rpt_unit gold
read_slang gate/wishram_pkg.sv gate/rpt_unit.sv --top rpt_unit
rename rpt_unit gate
proc
memory
opt_clean

# The comparison on line 270 must be one 6-bit unsigned $lt, so that its
# pin A is the one the mutation list names. The script checks the pins.
select -assert-count 1 gold/t:$lt r:A_WIDTH=6 %i r:B_WIDTH=6 %i r:A_SIGNED=0 %i r:B_SIGNED=0 %i a:src=gold/rpt_unit.sv:270.* %i
tee -q -o lt_pins.txt dump gold/t:$lt a:src=gold/rpt_unit.sv:270.* %i gate/t:$lt a:src=gate/rpt_unit.sv:270.* %i %u

# proof
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o status.txt equiv_status
equiv_status -assert
