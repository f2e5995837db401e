SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

# synthesis reads tools/synth.tcl, with its settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route take OpenROAD's scripts
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# simulation: four-state runs in poppy, the sign-off bench in Verilator
SIM_RUN = $(SIM) sim
sim_param = -G$(1)=$(2)
SIM_VERILATE = $(SIM) verilate

# equivalence of a netlist with the RTL, scan held off
EQUIV_RUN = tools/equiv.sh
