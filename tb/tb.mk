# Testbench cases from the reference model

.PHONY: cases cases-check

# Write the case files that the bench reads
cases:
	python3 model/kp_ref.py

# Compare the committed case files with fresh ones
cases-check:
	python3 model/kp_ref.py --check

# Bench at the other coalescing depths that the architecture accepts, with
# the random seed that first showed an untimed mark at depth 8
.PHONY: ci-depths
DEPTH_BENCH_OUT := build/bench-depths
DEPTH_BENCH_DEPTHS := 4 8
DEPTH_BENCH_SEEDS := 19
DEPTH_BENCH_JOBS ?= 4
ci-depths:
	python3 tb/depth_bench.py $(DEPTH_BENCH_OUT) $(addprefix --depth ,$(DEPTH_BENCH_DEPTHS)) $(addprefix --seed ,$(DEPTH_BENCH_SEEDS)) --jobs $(DEPTH_BENCH_JOBS)
