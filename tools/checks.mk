# simulator for the project's own benches
SIM_EXE := poppy
SIM_TIMEOUT := 900
SIM_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# file list: $(call sim_files,list,sources,include folders)
# The kit's cell models are read where they lie, as libraries.
define sim_files
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) $(addprefix +incdir+,$(3)) $(foreach cells,$(SIM_CELLS),'-v $(cells)') > $(1)
endef

# four-state run of RTL: $(call simulate,list,top,seed,log)
define simulate
	timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) \
		> $(4) 2>&1 || (grep -v '^ *Time:' $(4) | tail -20; false)
endef

# four-state netlist run without the cells' specify blocks, with more
# arguments from a second list: $(call simulate_netlist,list,top,seed,log,arguments)
define simulate_netlist
	timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps -nospecify -f $(1) $(5) --top $(2) --seed $(3) \
		> $(4) 2>&1 || (grep -v '^ *Time:' $(4) | tail -20; false)
endef

# the same from a random two-state start of the named modules, drawn from the seed:
# $(call simulate_netlist_random,list,top,seed,log,modules)
define simulate_netlist_random
	timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps -nospecify \
		--two-state=random:$(3) $(foreach module,$(5),--two-state-module $(module)) \
		-f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || (grep -v '^ *Time:' $(4) | tail -20; false)
endef

# one run of the system testbench, for scripts that fill in the file list,
# seed, thread count and plusargs
BENCH_COMMAND = $(SIM_EXE) sim -f {files} --top rtmr_tb --timescale 1ns/1ps --seed {seed} \
	--threads {threads} --build-threads {threads} {plusargs}
