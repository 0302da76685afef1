# release 1.5's pass error flag, patched into a copy of the frozen sources
ECO_SOURCE_DIR     ?= $(BUILD)/eco/source
ECO_SOURCE_PATCHES  = eco/pass_error/rtl.patch eco/pass_error/model.patch eco/pass_error/bench.patch \
                      eco/pass_error/reset_bench.patch
ECO_DESIGN          = designs/sanderling_attn.eco.json
ECO_BENCH_DIR      ?= $(BUILD)/eco/bench
ECO_BENCH_SEED     ?= 1

eco_source_inputs = $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
eco_source_sums   = $(ECO_SOURCE_DIR).sha256

.PHONY: eco-source eco-bench eco-bench-base

eco-source: $(eco_source_sums)

$(ECO_SOURCE_DIR).key: $(eco_source_inputs) $(ECO_SOURCE_PATCHES) eco/source.mk FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(ECO_SOURCE_PATCHES))

# The checksums of the copy are written last, so a copy that stopped halfway
# is made again by the next run.
$(eco_source_sums): $(ECO_SOURCE_DIR).key
	rm -rf $(ECO_SOURCE_DIR) $@
	mkdir -p $(ECO_SOURCE_DIR)/tests
	cp -rL rtl model tb $(ECO_SOURCE_DIR)/
	cp -rL tests/cases $(ECO_SOURCE_DIR)/tests/
	for patch in $(ECO_SOURCE_PATCHES); do \
	    patch -p1 -N -F0 -s --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE_DIR) && $(MODEL_ENV) python3 model/check_model.py
	rm -rf $(ECO_SOURCE_DIR)/tests/cases
	mkdir -p $(ECO_SOURCE_DIR)/tests/cases
	cd $(ECO_SOURCE_DIR) && $(MODEL_ENV) python3 model/make_cases.py tests/cases
	diff -rq tests/cases $(ECO_SOURCE_DIR)/tests/cases | sed 's/^/changed from release 1.4: /'
	(cd $(ECO_SOURCE_DIR) && find . -type f | LC_ALL=C sort | xargs sha256sum) > $@.new
	mv $@.new $@

# the runs of the ECO's design file, in the simulator
eco_bench_runs  = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
eco_bench_files = $(addprefix $(ECO_SOURCE_DIR)/tb/,cells/ICGx1_ASAP7_75t_R.v attn_ref_pkg.sv engine_tb.sv)
eco_rtl_files   = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(sort $(wildcard rtl/*.v)))

# Every run must exit cleanly and end with BENCH PASS. The error lines of
# failing runs are kept in failures.txt and the figures in runs.txt.
# $(call eco_bench_run,FOLDER,FILES)
define eco_bench_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@status=0; for run in $(eco_bench_runs); do \
	    name=$$(echo $$run | tr -d + | tr =, -_); \
	    plusargs="$$(echo $$run | tr , ' ') +period_ns=0.9375"; \
	    start=$$(date +%s.%N); \
	    $(call sim_run_timed,$(1)/files.f,engine_tb,$(ECO_BENCH_SEED),$$plusargs) > $(1)/$$name.log 2>&1; \
	    code=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(1)/$$name.log | tail -1)" = "BENCH PASS" ]; then verdict=pass; \
	    else verdict=FAIL; status=1; fi; \
	    echo "$$name $$verdict $$seconds $$(grep -h '^FIGURE' $(1)/$$name.log | tr '\n' ' ')" | tee -a $(1)/runs.txt; \
	done; \
	awk '{ total += $$3 } END { printf "total %.2f s in the simulator, builds included, over %d runs\n", total, NR }' $(1)/runs.txt | tee -a $(1)/runs.txt; \
	grep -H '^error: \|^BENCH FAIL' $(1)/*.log > $(1)/failures.txt; \
	if [ $$status -ne 0 ]; then head -40 $(1)/failures.txt; echo "bench failed: $(1)/failures.txt"; fi; \
	exit $$status
endef

eco-bench: $(eco_source_sums)
	$(call eco_bench_run,$(ECO_BENCH_DIR)/patched,$(eco_rtl_files) $(eco_bench_files))

# the patched bench on release 1.4's RTL, which fails on the flag
eco-bench-base: $(eco_source_sums)
	$(call eco_bench_run,$(ECO_BENCH_DIR)/base,$(sort $(wildcard rtl/*.v)) $(eco_bench_files))
