SIM_TOOL ?= poppy
BENCH_THREADS ?= 4

# file list, top, seed, plusargs
bench_sim = $(SIM_TOOL) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
