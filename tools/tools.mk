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
SIM_VERILATE = $(SIM) verilate

# equivalence of a netlist with the RTL, scan held off
EQUIV_RUN = tools/equiv.sh

# a small module synthesized on its own, for the gates that an ECO adds
# $(1) top, $(2) Liberty files, $(3) constraints, $(4) barred cells, $(5) netlist, $(6) sources
synth_module = $(SYNTH) --top $(1) $(foreach lib,$(2),--lib $(lib)) --sdc $(3) \
  $(foreach cell,$(4),--dont-use '$(cell)') --threads $(THREADS) --same-polarity -o $(5) $(6)
