# sweep of the skew run's last phase over the reset skew of each rate, outside CI
SWEEP := build/skew_sweep
SWEEP_JOBS ?= 4
SWEEP_FLAGS ?=

.PHONY: skew-sweep

skew-sweep:
	BENCH_COMMAND='$(BENCH_COMMAND)' python3 scripts/skew_sweep.py --out $(SWEEP) --jobs $(SWEEP_JOBS) \
		--threads 1 --timeout $(SIM_TIMEOUT) $(SWEEP_FLAGS)
