THREADS ?= 4

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr

# synthesis: $(call synthesize,top,netlist,rtl,constraints,libraries,dont_use,blackboxes)
define synthesize
	mkdir -p $(dir $(2))
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_RTL="$(3)" \
	SYNTH_SDC="$(4)" SYNTH_LIBS="$(5)" SYNTH_DONT_USE="$(6)" SYNTH_BLACKBOX="$(7)" \
	SYNTH_STAGES=$(dir $(2))stages \
	$(SYNTH_EXE) tools/synth.tcl > $(dir $(2))synth.log 2>&1 || (tail -20 $(dir $(2))synth.log; false)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(dir $(2))synth.log
endef

# The layout runs the stock flow's stage scripts in the place and route
# tool, which reads the synthesized netlist in place of its own synthesis.
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# a Tcl script on a saved stage: $(call pnr_script,script,log)
# TIMING_SETTINGS names the settings that a script sources where its timing
# must match the sign-off timer's.
define pnr_script
	TIMING_SETTINGS=$(CURDIR)/tools/timing.tcl $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# overflow lines of the router's global routes in a log: $(call route_overflow,log)
route_overflow = grep -hE 'GRT-(0752|1279|9010|9038)' $(1) | sed -E 's/^\[[A-Z]+ [A-Z]+-[0-9]+\] //'
