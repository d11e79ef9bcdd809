CHECKS = build/checks
SCAN_LEVELS = $(or $(LEVEL),$(LEVELS))
BAD_RTL = tests/cases/bad_rtl

# the routed netlist where there is one, else the placed
layout_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/place.v)

# a copy of rtl/ with one patch applied: folder, patch
define patched_rtl
rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && patch -s -d $(1) -p0 < $(2)
endef

.PHONY: checks check-x check-scan check-scan-bad check-timing-flat check-timing-flat-bad check-slvt check-channels traces check-traces check-eq

checks: check-x check-scan check-slvt check-channels check-traces check-eq check-timing-flat check-issue-loop check-feed-points check-cell-goals

# unknown control outputs after reset
X_RTL_ROOT ?=
check-x:
	@mkdir -p $(CHECKS)/x
	$(call patched_rtl,$(CHECKS)/x/bad,$(BAD_RTL)/port_reset_open.patch)
	python3 scripts/rtl_files.py --root $(CHECKS)/x/bad tests/cases/x_check_tb.sv > $(CHECKS)/x/bad.f
	! $(call simulate,$(CHECKS)/x/bad.f,x_check_tb,$(CHECKS)/x/bad.log)
	grep -q "unknown core control" $(CHECKS)/x/bad.log
	python3 scripts/rtl_files.py $(if $(X_RTL_ROOT),--root $(X_RTL_ROOT)) tests/cases/x_check_tb.sv > $(CHECKS)/x/files.f
	$(call simulate,$(CHECKS)/x/files.f,x_check_tb,$(CHECKS)/x/x.log)
	grep "^X CHECK PASS" $(CHECKS)/x/x.log

# cell models for each threshold voltage, renamed from the kit's
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(CHECKS)/cells/models.f: $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	for vt in R L SL; do for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model) || exit 1; done; done
	ls $(@D)/*.v > $@

# scan shift through every chain of the layout's netlist
scan_netlists_ksf_bank = $(call layout_netlist,ksf_bank)
scan_netlists_kestrel_sf = $(call layout_netlist,kestrel_sf) $(call layout_netlist,ksf_bank)
check-scan: check-scan-bad $(foreach level,$(SCAN_LEVELS),check-scan-$(level))

check-scan-bad: $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py scan_bad tests/cases/scan_bad/scan_bad.v --harness $(CHECKS)/scan/scan_bad_tb.sv
	(cat $<; echo tests/cases/scan_bad/scan_bad.v; echo $(CHECKS)/scan/scan_bad_tb.sv) > $(CHECKS)/scan/scan_bad.f
	! $(call simulate_netlist,$(CHECKS)/scan/scan_bad.f,scan_shift_tb,$(CHECKS)/scan/scan_bad.log)
	grep -q "scan_out bits wrong" $(CHECKS)/scan/scan_bad.log

define scan_level
check-scan-$(1): $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(1) $$(scan_netlists_$(1)) --harness $(CHECKS)/scan/$(1)_tb.sv > $(CHECKS)/scan/$(1)_chains.txt \
	  || { cat $(CHECKS)/scan/$(1)_chains.txt; exit 1; }
	tail -1 $(CHECKS)/scan/$(1)_chains.txt
	(cat $$<; ls tb/models/fakeram*.v tb/models/fakeregfile*.v; for file in $$(scan_netlists_$(1)) $(CHECKS)/scan/$(1)_tb.sv; do echo $$$$file; done) > $(CHECKS)/scan/$(1).f
	$$(call simulate_netlist,$(CHECKS)/scan/$(1).f,scan_shift_tb,$(CHECKS)/scan/$(1).log) || { grep -m 20 ERROR $(CHECKS)/scan/$(1).log; exit 1; }
	grep "^SCAN SHIFT PASS" $(CHECKS)/scan/$(1).log
.PHONY: check-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

# flat timing, clock latency and skew of the slice, one session for each mode and corner
FLAT_TOP_STAGE ?= final
FLAT_CHECKS = func-SS func-TT func-FF shift-SS shift-FF
FLAT_SDC ?= constraints/kestrel_sf.sdc
FLAT_OUT ?= $(CHECKS)/flat
FLAT_BANK ?= $(BUILD)/ksf_bank
flat_top_spef = $(if $(filter final,$(FLAT_TOP_STAGE)),$(BUILD)/kestrel_sf/final.spef,none)
check-timing-flat:
	@mkdir -p $(FLAT_OUT)
	@for file in $(BUILD)/kestrel_sf/$(FLAT_TOP_STAGE).v $(FLAT_BANK)/final.v $(FLAT_BANK)/final.spef \
	  $(filter-out none,$(flat_top_spef)); do test -f $$file || { echo "FAIL flat: no $$file"; exit 1; }; done
	@pids=""; for check in $(FLAT_CHECKS); do \
	  MODE=$${check%-*} CORNER=$${check#*-} OUT=$(FLAT_OUT)/$${check%-*}_$${check#*-} SDC=$(FLAT_SDC) \
	  TOP_NETLIST=$(BUILD)/kestrel_sf/$(FLAT_TOP_STAGE).v TOP_SPEF=$(flat_top_spef) \
	  BANK_NETLIST=$(FLAT_BANK)/final.v BANK_SPEF=$(FLAT_BANK)/final.spef \
	  timeout 2400 sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_OUT)/$${check%-*}_$${check#*-}.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^flat \|^FAIL\|^PASS\|^note\|^Error" $(foreach check,$(FLAT_CHECKS),$(FLAT_OUT)/$(subst -,_,$(check)).log); \
	exit $$status

# a clock far too fast for the layout must fail
check-timing-flat-bad:
	! $(MAKE) --no-print-directory check-timing-flat FLAT_CHECKS=func-SS FLAT_SDC=tests/cases/flat_bad.sdc FLAT_OUT=$(CHECKS)/flat_bad
	grep -q "^FAIL flat func SS: setup slack" $(CHECKS)/flat_bad/func_SS.log

# a clock gate held open by case analysis must leave its registers without a clock
check-timing-flat-shift-bad:
	! $(MAKE) --no-print-directory check-timing-flat FLAT_CHECKS=shift-SS FLAT_SDC=tests/cases/flat_shift_bad.sdc FLAT_OUT=$(CHECKS)/flat_shift_bad
	grep -q "^FAIL flat shift SS: .* register clock pins have no clock arrival" $(CHECKS)/flat_shift_bad/shift_SS.log
.PHONY: check-timing-flat-shift-bad

# share of SLVT cells at each level
check-slvt:
	! python3 scripts/slvt_share.py tests/cases/slvt_bad.v
	$(foreach level,$(LEVELS),python3 scripts/slvt_share.py $(call layout_netlist,$(level)) --module $(level) &&) true

# starting utilization of the bank and channels between the bank copies
check-channels:
	! python3 scripts/check_channels.py tests/cases/channels_bad/top.def tests/cases/channels_bad/ksf_bank.lef
	python3 scripts/check_floorplan.py ksf_bank $(BUILD)/ksf_bank/floorplan.def $(BUILD)/ksf_bank/place.def > $(CHECKS)/floorplan_bank.txt; \
	  status=$$?; cat $(CHECKS)/floorplan_bank.txt; exit $$status
	python3 scripts/check_channels.py $(BUILD)/kestrel_sf/place.def \
	  $(BUILD)/ksf_bank/views/ksf_bank.lef

# port traces over the full regression against those of the reference RTL
# the bench and its runs in design.json are taken from the last commit, so
# that edits in progress do not change the stimulus. the reference RTL is
# taken from its own commit.
TRACE_REFERENCE ?= HEAD
# a build beside the sign-off runs took over 15 minutes, so the limit is 40
TRACE_BUILD = timeout 2400 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module kestrel_sf_tb
define trace_run
rm -rf $(1) && mkdir -p $(1)/bench && git archive HEAD tb design.json | tar -x -C $(1)/bench
python3 scripts/rtl_files.py --bench --bench-root $(1)/bench $(if $(2),--root $(2)) tests/traces/ksf_port_trace.sv > $(1)/files.f
$(TRACE_BUILD) -Mdir $(1)/obj -o trace_sim -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
python3 scripts/run_traces.py $(1)/obj/trace_sim $(1) --bench-root $(1)/bench --design $(1)/bench/design.json --jobs $(THREADS) $(3)
endef

traces:
	rm -rf $(CHECKS)/traces/reference_rtl && mkdir -p $(CHECKS)/traces/reference_rtl
	git archive $$(git rev-parse $(TRACE_REFERENCE)) rtl | tar -x -C $(CHECKS)/traces/reference_rtl
	rm -f tests/cases/traces/*.txt
	$(call trace_run,$(CHECKS)/traces/reference,$(CHECKS)/traces/reference_rtl,--write tests/cases/traces --rtl $$(git rev-parse $(TRACE_REFERENCE)))

# runs whose bench goes on past the trace's end with cases that the reference RTL fails
TRACE_BEYOND = test_walk_seed_4
compare_traces = python3 scripts/compare_traces.py tests/cases/traces $(1) --full-reference $(CHECKS)/traces/reference \
  $(addprefix --beyond ,$(TRACE_BEYOND))

check-traces:
	$(call patched_rtl,$(CHECKS)/traces/bad_rtl,$(BAD_RTL)/candidate_priority.patch)
	$(call trace_run,$(CHECKS)/traces/bad,$(CHECKS)/traces/bad_rtl) || true
	! $(call compare_traces,$(CHECKS)/traces/bad) > $(CHECKS)/traces/bad.txt
	grep -q "windows differ" $(CHECKS)/traces/bad.txt
	$(call trace_run,$(CHECKS)/traces/current)
	$(call compare_traces,$(CHECKS)/traces/current)

# the feed points in the sign-off configurations against the grids
check-feed-points: $(BUILD)/kestrel_sf/grid.odb $(BUILD)/ksf_bank/final.odb
	! python3 scripts/feed_points.py kestrel_sf tests/cases/feed_points_bad.toml --top-def $(BUILD)/kestrel_sf/grid.def --check
	python3 scripts/feed_points.py kestrel_sf signoff/kestrel_sf.toml --top-def $(BUILD)/kestrel_sf/grid.def --check
	python3 scripts/feed_points.py ksf_bank signoff/ksf_bank.toml --top-def $(BUILD)/kestrel_sf/grid.def \
	  --bank-def $(BUILD)/ksf_bank/final.def --check
.PHONY: check-feed-points

# equivalence of the bank's synthesized and placed netlists
check-eq: $(BUILD)/ksf_bank/place.odb
	! $(call check_equivalence,bad,$(BUILD)/ksf_bank/synth.v,$(BUILD)/ksf_bank/stages,$(CHECKS)/eq/bad,$(BAD_RTL)/candidate_priority.patch)
	$(call check_equivalence,synth,$(BUILD)/ksf_bank/synth.v,$(BUILD)/ksf_bank/stages,$(CHECKS)/eq/synth)
	$(call check_equivalence,place,$(BUILD)/ksf_bank/place.v,$(BUILD)/ksf_bank/stages,$(CHECKS)/eq/place)

# setup reserve of the bank's issue loop at SS, for the ECO to spend
check-issue-loop: $(BUILD)/ksf_bank/final.odb
	@mkdir -p $(CHECKS)/issue_loop
	! RESULTS=$(BUILD)/ksf_bank SDC=tests/cases/issue_loop_bad.sdc sta -exit scripts/issue_loop_slack.tcl > $(CHECKS)/issue_loop/bad.log 2>&1
	grep -q "short of the reserve" $(CHECKS)/issue_loop/bad.log
	! RESULTS=$(BUILD)/ksf_bank SDC=constraints/ksf_bank.sdc ENDPOINTS=tests/cases/issue_loop_unmatched.tcl \
	  sta -exit scripts/issue_loop_slack.tcl > $(CHECKS)/issue_loop/unmatched.log 2>&1
	grep -q "no register matches" $(CHECKS)/issue_loop/unmatched.log
	RESULTS=$(BUILD)/ksf_bank SDC=constraints/ksf_bank.sdc sta -exit scripts/issue_loop_slack.tcl > $(CHECKS)/issue_loop/ksf_bank.log 2>&1; \
	  status=$$?; grep "issue loop:" $(CHECKS)/issue_loop/ksf_bank.log; exit $$status
.PHONY: check-issue-loop

# placed cells of each level by class, against its synthesized netlist
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/*/settings.tcl),$(LEF_DIR)/$(macro).lef) \
  $(BUILD)/ksf_bank/views/ksf_bank.lef
cell_classes = python3 scripts/cell_classes.py $(1) $(2) $(addprefix --lef ,$(CELL_LEFS))
cell-classes:
	@mkdir -p $(CHECKS)/cells
	! $(call cell_classes,tests/cases/cells_bad/cells_bad.def,tests/cases/cells_bad/cells_bad.v) > $(CHECKS)/cells/cells_bad.txt 2>&1
	grep "in no class: patch1" $(CHECKS)/cells/cells_bad.txt
	$(foreach level,$(LEVELS),$(call cell_classes,$(BUILD)/$(level)/final.def,$(BUILD)/$(level)/synth.v) > $(CHECKS)/cells/$(level).txt \
	  && grep -H "^own cells " $(CHECKS)/cells/$(level).txt &&) true
.PHONY: cell-classes

# cell goals of release 1.1 for the bank, the top and the slice. a goal listed in
# signoff/pending as LEVEL:goals:NAME is reported open; the bad case holds
# release 1.0.1's counts and must fail
CELL_GOALS = --goal bank_cells=18800 --goal top_cells=31500 --goal slice_cells=107000 \
  --goal bank_hold_buffers=1000 --goal top_hold_buffers=1800 --goal top_repeaters=1000
check-cell-goals: cell-classes
	! python3 scripts/cell_goals.py tests/cases/cell_goals_bad/bank.txt tests/cases/cell_goals_bad/top.txt \
	  tests/cases/cell_goals_bad/top.def $(CELL_GOALS) > $(CHECKS)/cells/goals_bad.txt
	grep -q "FAIL cell goals: bank_cells" $(CHECKS)/cells/goals_bad.txt
	python3 scripts/cell_goals.py $(CHECKS)/cells/ksf_bank.txt $(CHECKS)/cells/kestrel_sf.txt \
	  $(BUILD)/kestrel_sf/final.def $(CELL_GOALS) --pending signoff/pending > $(CHECKS)/cells/goals.txt \
	  || { cat $(CHECKS)/cells/goals.txt; exit 1; }
	cat $(CHECKS)/cells/goals.txt
.PHONY: check-cell-goals

# deepest victim-request queue of each bank over the bench's runs, for the RTL, for the room flag
# held at 1 and for the room flag computed with a push in every cycle (mutants 17 and 27 of the
# bank's draw). a record for the specification's bound, not a check
VICTIM_QUEUE = $(CHECKS)/victim_queue
VICTIM_PROBE = tests/traces/ksf_victim_queue_probe.sv

victim-queue-depth victim-queue-held victim-queue-early: TRACE_BUILD += $(VICTIM_PROBE)

victim-queue-held victim-queue-early: victim-queue-%:
	$(call patched_rtl,$(VICTIM_QUEUE)/$*_rtl,$(BAD_RTL)/victim_room_$*.patch)
	$(call trace_run,$(VICTIM_QUEUE)/$*,$(VICTIM_QUEUE)/$*_rtl)

victim-queue-depth:
	$(call trace_run,$(VICTIM_QUEUE)/rtl)
	-$(MAKE) victim-queue-held
	-$(MAKE) victim-queue-early
	@for variant in rtl held early; do for log in $(VICTIM_QUEUE)/$$variant/*.log; do \
	  run=$$(basename $$log .log); \
	  result=$$(grep -q "BENCH PASS" $$log && echo PASS || grep -m1 "BENCH FAIL" $$log || echo "no verdict"); \
	  peak=$$(sed -n 's/^victim queue peak bank [0-9]: //p' $$log | sort -n | tail -1); \
	  echo "$$variant $$run peak $${peak:-none}: $$result"; \
	done; done | tee $(VICTIM_QUEUE)/summary.txt
.PHONY: victim-queue-depth victim-queue-held victim-queue-early
