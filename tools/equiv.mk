# equivalence of the placed lane netlist with the RTL
EQUIV_EXE := eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LANE_DB ?= $(LANE_RESULTS)/3_place.odb
EQUIV_LANE := build/equiv/lane

# An x of the reference comes only from the elastic store read past its
# last entry, which the pointers never address, so it may take any value.
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
.PHONY: equiv-lane

equiv-lane: $(EQUIV_LANE_DB)
	rm -rf $(EQUIV_LANE)
	mkdir -p $(EQUIV_LANE)/in
	NETLIST_LIBS="$(SLOW_LIBS)" NETLIST_ODB=$(EQUIV_LANE_DB) NETLIST_VERILOG=$(EQUIV_LANE)/placed.v NETLIST_SPEF=$(EQUIV_LANE)/placed.spef \
	$(call pnr_script,scripts/write_netlist.tcl,$(EQUIV_LANE)/netlist.log)
	python3 scripts/drop_port.py $(EQUIV_LANE)/placed.v $(EQUIV_LANE)/in/net.v rtmr_lane scan_out
	$(SYNTH_EXE) ref --top rtmr_lane $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_LANE)/in/ref.v \
		--remove-port scan_out --findings $(EQUIV_LANE)/in/findings.txt $(LANE_RTL) > $(EQUIV_LANE)/ref.log 2>&1
	cp -r $(LANE)/synth/stages $(EQUIV_LANE)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rtmr_lane'"; \
	  echo "verilog_design2_top: 'rtmr_lane'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['tx_clk', 'rx_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_LANE)/job.yaml
	cd "$$(realpath $(EQUIV_LANE))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h "Verdict" $(EQUIV_LANE)/run.log

# A routed netlist against a synthesized one, both without the scan
# outputs, with scan_en held at 0:
# $(call equiv_netlists,folder,top,golden netlist,netlist,libraries,stages,clocks)
define equiv_netlists
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_port.py $(4) $(1)/in/net.v $(2) scan_out
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(abspath $(5))) -o $(1)/in/ref.v \
		--remove-port scan_out --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1
	cp -r $(6) $(1)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(abspath $(5)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h "Verdict" $(1)/run.log
endef

# Two synthesized netlists with the same registers, compared register by
# register with their outputs free, listing each point left unproved:
# $(call equiv_points,folder,top,golden netlist,netlist,libraries,clocks,list)
# The search stops after one sweep, since the list is all that is wanted.
define equiv_points
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(4) $(1)/in/net.v
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(abspath $(5))) -o $(1)/in/ref.v \
		--findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(abspath $(5)),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000000"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	grep -h "Verdict" $(1)/run.log || tail -5 $(1)/run.log
	python3 tools/equiv_points.py $(1)/report.json $$(cat $(1)/exit.txt) > $(7).part
	mv $(7).part $(7)
endef

# A copy of the RTL with one mutant's change, synthesized, against the RTL
# as it is, with both designs compared only after their resets and the
# registers free, so that the mutant's own registers may differ. The receive
# front end (tests/equiv/rtmr_rx_front.v) holds the capture, the aligner and
# the lane's clock generator that paces them, for mutants in those units.
# rtmr_rx_written shows the lane word only with its valid, as the elastic
# buffer stores it, for mutants that change the word only while it is invalid.
# rtmr_rx_counted holds the capture alone and shows only the bytes that its
# raw word counts.
# make equiv-mutant MUTANT=26 MUTANT_RTL=folder [MUTANT_TOP=rtmr_lane]
MUTANT_TOP ?= rtmr_rx_front
MUTANT_BUDGET ?= 600
MUTANT_FRONT := rtl/rtmr_lane_clkgen.v rtl/rtmr_clock_gate.v rtl/rtmr_reset_sync.v rtl/rtmr_sync.v \
	rtl/rtmr_rx_capture.v rtl/rtmr_rx_align.v rtl/rtmr_rx_symbol_step.v rtl/rtmr_dec_8b10b.v \
	rtl/rtmr_scramble_10g.v rtl/rtmr_scramble_5g.v tests/equiv/rtmr_rx_front.v
MUTANT_CAPTURE := rtl/rtmr_lane_clkgen.v rtl/rtmr_clock_gate.v rtl/rtmr_reset_sync.v rtl/rtmr_sync.v \
	rtl/rtmr_rx_capture.v tests/equiv/rtmr_rx_counted.v
MUTANT_SOURCES = $(if $(filter rtmr_rx_front,$(MUTANT_TOP)),$(MUTANT_FRONT),\
	$(if $(filter rtmr_rx_written,$(MUTANT_TOP)),$(MUTANT_FRONT) tests/equiv/rtmr_rx_written.v,\
	$(if $(filter rtmr_rx_counted,$(MUTANT_TOP)),$(MUTANT_CAPTURE),$(LANE_RTL))))
EQUIV_MUTANT = build/equiv/mutant$(MUTANT)

.PHONY: equiv-mutant

equiv-mutant:
	rm -rf $(EQUIV_MUTANT)
	mkdir -p $(EQUIV_MUTANT)/in $(EQUIV_MUTANT)/synth
	touch $(EQUIV_MUTANT)/none.sdc
	$(call synthesize,$(MUTANT_TOP),$(EQUIV_MUTANT)/synth/net.v,$(foreach file,$(MUTANT_SOURCES),$(if $(wildcard $(MUTANT_RTL)/$(notdir $(file))),$(MUTANT_RTL)/$(notdir $(file)),$(file))),$(EQUIV_MUTANT)/none.sdc,$(SLOW_LIBS),$(DONT_USE),)
	cp $(EQUIV_MUTANT)/synth/net.v $(EQUIV_MUTANT)/in/net.v
	cp -r $(EQUIV_MUTANT)/synth/stages $(EQUIV_MUTANT)/in/st
	$(SYNTH_EXE) ref --top $(MUTANT_TOP) $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_MUTANT)/in/ref.v \
		--findings $(EQUIV_MUTANT)/in/findings.txt $(MUTANT_SOURCES) > $(EQUIV_MUTANT)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
	  echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {tx_rst_n: 0, rx_rst_n: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['tx_clk', 'rx_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_MUTANT)/job.yaml
	cd "$$(realpath $(EQUIV_MUTANT))" && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	grep -h "Verdict" $(EQUIV_MUTANT)/run.log
	test "$$(cat $(EQUIV_MUTANT)/exit.txt)" = 0
