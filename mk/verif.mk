# ============================================================================
# verif.mk : line coverage and netlist smoke test
# ============================================================================
.PHONY: coverage coverage-tree netlist-smoke netlist-build

# ---------------------------------------------------------------- line coverage
# The run works in a copy of the tree, so that edits made while it runs cannot
# mix into one figure, and the report fails if the RTL of the copy is no longer
# that of the tree. Every TOP_RUN_ scenario is taken from the make variables, so
# runs added to top.mk later are covered without a change here. The whole-table
# load streams 16 of its 1,024 records here, so that it ends in minutes.
COVERAGE_DIR    := $(abspath $(BUILD))/coverage
COVERAGE_TREE   := $(COVERAGE_DIR)/tree
COVERAGE_ORIGIN ?= $(CURDIR)
COVERAGE_JOBS   ?= 3
COVERAGE_LOAD   ?= 16
COVERAGE_RUNS    = $(sort $(patsubst TOP_RUN_%,%,$(filter TOP_RUN_%,$(.VARIABLES))))
COVERAGE_KINDS   = $(sort $(foreach run,$(COVERAGE_RUNS),$(firstword $(TOP_RUN_$(run)))))

# These files carry no line or branch point. Package functions are not
# instrumented, and the wrappers hold only instances and continuous assignments.
COVERAGE_NO_POINTS := rtl/pkg/bf_pkg.sv rtl/dp/dp_pkg.sv rtl/gen/gen_pkg.sv \
                      rtl/adc/adc_side.sv rtl/adc/adc_top.sv rtl/gen/gen_top.sv rtl/host/host_top.sv \
                      rtl/link/link_top.sv rtl/mem/sdram_clock_out.sv

coverage:
	rm -rf $(COVERAGE_DIR)
	mkdir -p $(COVERAGE_TREE)
	cp -r Makefile mk rtl sim tb tests flow $(COVERAGE_TREE)
	$(MAKE) -C $(COVERAGE_TREE) --no-print-directory coverage-tree COVERAGE_DIR=$(COVERAGE_DIR) \
	  COVERAGE_ORIGIN=$(CURDIR) COVERAGE_JOBS=$(COVERAGE_JOBS) PYTHON=$(PYTHON) LOAD_FULL_RECORDS=$(COVERAGE_LOAD)

coverage-tree:
	$(MAKE) --no-print-directory $(addprefix coverage-build-,$(COVERAGE_KINDS))
	-$(MAKE) --no-print-directory -k -j$(COVERAGE_JOBS) $(addprefix coverage-run-,$(COVERAGE_RUNS))
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotate --annotate-min 1 $(COVERAGE_DIR)/merged.dat
	set -o pipefail; $(PYTHON) flow/coverage_report.py $(COVERAGE_DIR)/merged.dat \
	  --sources $(TOP_RTL) --no-points $(COVERAGE_NO_POINTS) \
	  --runs $(COVERAGE_RUNS) --status $(COVERAGE_DIR)/status --tree $(COVERAGE_ORIGIN) \
	  | tee $(COVERAGE_DIR)/report.txt

# The build kind "single" is made by top-build, any other kind by top-build-<kind>.
coverage-build-%:
	$(MAKE) --no-print-directory $(if $(filter single,$*),top-build,top-build-$*) BUILD=$(COVERAGE_DIR) \
	  TOP_VLT="$(TOP_VLT) --coverage-line --build-jobs $(COVERAGE_JOBS)"

# A failed run keeps its data as <run>.failed, so it is not merged.
coverage-run-%:
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/status $(COVERAGE_DIR)/logs
	@set -- $(TOP_RUN_$*); test -n "$$1" || { echo "$*: no such run"; exit 1; }; \
	  bin=$(COVERAGE_DIR)/top/$$1/tb_top; shift; \
	  start=$$(date +%s); \
	  $$bin +verilator+quiet "$$@" +verilator+coverage+file+$(COVERAGE_DIR)/data/$*.dat \
	    > $(COVERAGE_DIR)/logs/$*.log 2>&1; rc=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_DIR)/logs/$*.log | tail -1); \
	  echo "$*: $${summary:-no closing line}, exit $$rc, $$(( $$(date +%s) - start )) s" \
	    | tee $(COVERAGE_DIR)/status/$*.status; \
	  test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$' \
	    || { mv -f $(COVERAGE_DIR)/data/$*.dat $(COVERAGE_DIR)/data/$*.failed 2>/dev/null; exit 1; }

# ---------------------------------------------------------------- netlist smoke test
# The synthesized netlist replaces the RTL under the top-level testbench. Logic
# cells take the yosys models where they are installed, the clock and I/O cells
# the models in sim/ecp5, and the block RAM, multiplier and SDRAM clock cell the
# models in sim/netlist.
NETLIST_DIR    := $(BUILD)/netlist
NETLIST_CELLS  := $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v
NETLIST_MODELS := sim/ecp5/EHXPLLL.v sim/ecp5/IDDRX2F.v sim/ecp5/DELAYF.v sim/ecp5/ECLKSYNCB.v \
                  sim/ecp5/CLKDIVF.v sim/ecp5/ECLKBRIDGECS.v sim/ecp5/ODDRX2F.v \
                  sim/netlist/DP16KD.v sim/netlist/MULT18X18D.v sim/netlist/ODDRX1F.v sim/netlist/TRELLIS_IO_BIDIR.v

$(NETLIST_DIR)/bf_top.v: $(SYNTH_DIR)/bf_top.json
	mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; chtype -map TRELLIS_IO TRELLIS_IO_BIDIR; write_verilog -noattr $@"

# BF_NETLIST selects the testbench's netlist form of names inside bf_top. The
# netlist gives about 230 MB of C++, so it is spread over 30 files and compiled
# at -O1, which cut the build from 66 to 14 minutes.
netlist-build: $(NETLIST_DIR)/bf_top.v
	$(TOP_VLT) --build-jobs 3 --output-groups 30 -MAKEFLAGS OPT_FAST=-O1 -Wno-SPECIFYIGN \
	  --top-module tb_top -DBF_NETLIST -I$(YOSYS_DATDIR)/ecp5 \
	  -Mdir $(NETLIST_DIR)/obj -o tb_top $(RTL_PKG) $< $(NETLIST_CELLS) -sv $(NETLIST_MODELS) \
	  $(TOP_MODELS) $(TOP_TB) > $(NETLIST_DIR)/build.log 2>&1 \
	  || { grep -E "%Error" $(NETLIST_DIR)/build.log | head -20; exit 1; }

# The short run and aperture_lines, whose elements turn on mid-line with a tree pair half on,
# pass only with exit code 0 and a closing line with 0 failed. The aperture run takes its
# records by backdoor, because the short run streams one already.
NETLIST_RUN_short    := +case=$(TOP_CASES)/short +scenario=short
NETLIST_RUN_aperture := +case=$(TOP_CASES)/aperture_lines +scenario=aperture +stream_records=0

netlist-smoke: netlist-build
	$(MAKE) --no-print-directory -k netlist-run-short netlist-run-aperture

netlist-run-%:
	@test -n "$(NETLIST_RUN_$*)" || { echo "netlist $*: no such run"; exit 1; }; \
	  log=$(NETLIST_DIR)/$*.log; start=$$(date +%s); \
	  $(NETLIST_DIR)/obj/tb_top +verilator+quiet $(NETLIST_RUN_$*) > $$log 2>&1; rc=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  grep -E 'frames compared|control outputs' $$log | sed -E 's/^[0-9]+ /netlist $*: /'; \
	  echo "netlist $*: $${summary:-no closing line}, exit $$rc, $$(( $$(date +%s) - start )) s"; \
	  test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$'
