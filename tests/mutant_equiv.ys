# @UNIT@ against its mutated copy, each read with its own package
read_slang gold/wishram_pkg.sv gold/unit.sv --top @UNIT@
rename @UNIT@ gold
read_slang gate/wishram_pkg.sv gate/unit.sv --top @UNIT@
rename @UNIT@ gate
proc
memory
opt_clean

# compare cells, for the script's check of the mutated line
tee -q -o compare_pins.txt dump t:$lt t:$gt

# proof
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o status.txt equiv_status
equiv_status -assert
