TB_DIR := $(BUILD)/tb
TB_THREADS ?= 2
TB_PERIOD_NS := 1.111
TB_RTL := rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.sv)
TB_SOURCES := tb/lsu_reference.sv tb/hudson_lsu_tb.sv
TB_VERILATOR := verilator --binary --timing -Wno-fatal --top-module hudson_lsu_tb -j $(TB_THREADS)

# one entry per run, with + between the plusargs of a run
TB_RUNS := \
	+test=workload \
	+test=apb \
	+test=reset_core \
	+test=reset_apb \
	+test=miss \
	+test=fill_race \
	+test=evict \
	+test=clash \
	+test=random+seed=1 \
	+test=random+seed=2 \
	+test=random+seed=3 \
	+test=random+seed=4

.PHONY: bench bench-slots

define tb_build
	mkdir -p $(dir $@)
	$(TB_VERILATOR) --Mdir $(dir $@)obj $(1) -o ../hudson_lsu_tb $(TB_RTL) $(TB_SOURCES) > $(dir $@)build.log 2>&1 \
		|| (tail -30 $(dir $@)build.log; exit 1)
endef

# runs from the repository root; a run passes when its last line is BENCH PASS
define tb_run
	@status=0; for run in $(2); do \
		args=$$(echo $$run | sed 's/+/ +/g; s/^ //'); \
		name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
		log=$(TB_DIR)/$(1)/$$name.log; \
		start=$$(date +%s.%N); \
		$(TB_DIR)/$(1)/hudson_lsu_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
		printf "%-20s %6.2f s  %-12s %s\n" "$$name" $$(awk "BEGIN {print $$end - $$start}") "$$last" "$$figures"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status
endef

$(TB_DIR)/slots8/hudson_lsu_tb: $(TB_RTL) $(TB_SOURCES)
	$(call tb_build,)

$(TB_DIR)/slots6/hudson_lsu_tb: $(TB_RTL) $(TB_SOURCES)
	$(call tb_build,+define+LSU_SLOTS=6)

$(TB_DIR)/slots12/hudson_lsu_tb: $(TB_RTL) $(TB_SOURCES)
	$(call tb_build,+define+LSU_SLOTS=12)

bench: $(TB_DIR)/slots8/hudson_lsu_tb
	$(call tb_run,slots8,$(TB_RUNS))

# the stream workload at the smallest and largest accepted slot counts
bench-slots: $(TB_DIR)/slots6/hudson_lsu_tb $(TB_DIR)/slots12/hudson_lsu_tb
	$(call tb_run,slots6,+test=workload)
	$(call tb_run,slots12,+test=workload)
