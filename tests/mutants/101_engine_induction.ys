# ORIGINAL AND MUTATED COPIES
read_slang --top tdoa_solver_engine --ignore-assertions gold/rtl/tdoa_pkg.sv gold/rtl/tdoa_solver_multiplier.sv gold/rtl/tdoa_solver_divider.sv gold/rtl/tdoa_solver_engine.sv
proc
flatten
memory_map
opt_clean
rename tdoa_solver_engine gold
design -stash gold

read_slang --top tdoa_solver_engine --ignore-assertions gate/rtl/tdoa_pkg.sv gate/rtl/tdoa_solver_multiplier.sv gate/rtl/tdoa_solver_divider.sv gate/rtl/tdoa_solver_engine.sv
proc
flatten
memory_map
opt_clean
rename tdoa_solver_engine gate
design -stash gate

# PAIRED SIGNALS
# Every signal of one name is asserted equal in both copies, outputs included, except the row
# counter and the pipeline registers that carry it, which may part while their stage is not valid.
# The proof terms stand for those registers under their valid bits.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
setundef -undriven -zero
stat

# INDUCTION
# The base case starts from all registers at zero, with every input free, the reset included. The
# step starts from any state in which the assertions hold.
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 1 -timeout 900 -verify
