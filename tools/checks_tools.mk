# simulator command lines of the project's own checks; each exits non-zero on $error or a failed assertion
CHECKS_SIM_THREADS ?= 4

# $(call rtl_sim,TOP,FILES): four states, every register from X
rtl_sim = $(POPPY) sim --top $(1) --seed $(SIM_SEED) $(2)

# $(call gate_sim,TOP,FILES): the same on a netlist, without timing
gate_sim = $(POPPY) sim --top $(1) --seed $(SIM_SEED) -nospecify --threads $(CHECKS_SIM_THREADS) $(2)
