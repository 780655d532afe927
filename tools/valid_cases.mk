# Simulation of release 1.2's reset cases

# run the testbench of a file list with the given plusargs, in four states
valid_cases_sim = $(SIM) -f $(1) --top margaret_mfnr_tb --seed 1 $(2)
