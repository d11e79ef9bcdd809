ECO_LAYOUT = $(ECO)/flow/ksf_bank
ECO_START = $(BUILD)/ksf_bank

.PHONY: eco-layout eco-eq eco-scan

# the list of input hashes is rewritten only when a hash differs, as for the stages
define eco_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# revision B on the base's routed database: the patch between the routed and the
# revised netlists, then its layout
$(eval $(call eco_hash,$(ECO_LAYOUT)/patch.sha,$(ECO_START)/final.v $(ECO_LAYOUT)/synth.v scripts/eco_patch.py))
$(ECO_LAYOUT)/edits.tcl: $(ECO_LAYOUT)/patch.sha
	python3 scripts/eco_patch.py $(ECO_START)/final.v $(ECO_LAYOUT)/synth.v --edits $@ \
	  --summary $(ECO_LAYOUT)/patch.txt > $(ECO_LAYOUT)/patch.log 2>&1 || { tail -20 $(ECO_LAYOUT)/patch.log; exit 1; }
	sed -n '1,10p' $(ECO_LAYOUT)/patch.txt

$(eval $(call eco_hash,$(ECO_LAYOUT)/layout.sha,$(ECO_START)/final.odb $(ECO_LAYOUT)/edits.tcl $(settings_ksf_bank) flow/eco_revision.tcl))
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/layout.sha
	ECO_RESULTS=$(ECO_LAYOUT) ECO_EDITS=$(ECO_LAYOUT)/edits.tcl \
	  $(call layout,ksf_bank,flow/eco_revision.tcl,$(HOLD_CORNERS)) > $(ECO_LAYOUT)/layout.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/layout.log; exit 1; }
	grep "^eco" $(ECO_LAYOUT)/layout.log

eco-layout: $(ECO_LAYOUT)/final.odb

# the revised layout's netlist against the revised RTL; the base's layout must fail there
eco-eq: $(ECO_LAYOUT)/final.odb
	! $(call check_equivalence,eco_start,$(ECO_START)/final.v,$(ECO_START)/stages,$(ECO_LAYOUT)/eq_start,eco/rtl.patch)
	$(call check_equivalence,eco,$(ECO_LAYOUT)/final.v,$(ECO_START)/stages,$(ECO_LAYOUT)/eq,eco/rtl.patch)

# shift through every chain of the revised layout, the new flops included
eco-scan: $(ECO_LAYOUT)/final.odb $(CHECKS)/cells/models.f
	@mkdir -p $(ECO_LAYOUT)/scan
	python3 scripts/scan_chains.py ksf_bank $(ECO_LAYOUT)/final.v --harness $(ECO_LAYOUT)/scan/ksf_bank_tb.sv \
	  > $(ECO_LAYOUT)/scan/chains.txt || { cat $(ECO_LAYOUT)/scan/chains.txt; exit 1; }
	tail -1 $(ECO_LAYOUT)/scan/chains.txt
	(cat $(CHECKS)/cells/models.f; ls tb/models/fakeram*.v tb/models/fakeregfile*.v; \
	  echo $(ECO_LAYOUT)/final.v; echo $(ECO_LAYOUT)/scan/ksf_bank_tb.sv) > $(ECO_LAYOUT)/scan/files.f
	$(call simulate_netlist,$(ECO_LAYOUT)/scan/files.f,scan_shift_tb,$(ECO_LAYOUT)/scan/shift.log) \
	  || { grep -m 20 ERROR $(ECO_LAYOUT)/scan/shift.log; exit 1; }
	grep "^SCAN SHIFT PASS" $(ECO_LAYOUT)/scan/shift.log

# own checks of revision B
# every check runs in its own make with its log under ECO_CHECKS, so that one
# failure does not hide the others
ECO_CHECKS = $(CHECKS)/eco
ECO_CHECK_STEPS = eco-scan eco-eq check-x-eco check-slvt-eco check-floorplan-eco check-timing-flat-eco \
  check-issue-loop-eco check-traces-eco check-top-eco

.PHONY: checks-eco check-top-eco check-x-eco check-slvt-eco check-floorplan-eco check-timing-flat-eco check-issue-loop-eco

checks-eco:
	@mkdir -p $(ECO_CHECKS)
	@status=0; for step in $(ECO_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(ECO_CHECKS)/$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step, see $(ECO_CHECKS)/$$step.log"; tail -20 $(ECO_CHECKS)/$$step.log; status=1; fi; \
	done; exit $$status

# revision B's top layout against revision A's
# the sign-off's frozen check compares only the netlist here, so placement,
# pins and outline are shown equal by the DEF itself. the bad copy moves one cell.
check-top-eco: $(REVISION_B_TOP)/final.def
	@mkdir -p $(ECO_CHECKS)/top
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(BUILD)/kestrel_sf/final.def > $(ECO_CHECKS)/top/moved.def
	! cmp -s $(ECO_CHECKS)/top/moved.def $(BUILD)/kestrel_sf/final.def
	cmp $(REVISION_B_TOP)/final.def $(BUILD)/kestrel_sf/final.def
	@echo "revision B's top layout equals revision A's"

# unknown control outputs after reset, on the revised RTL
check-x-eco:
	$(call patched_rtl,$(ECO_CHECKS)/x/revision,eco/rtl.patch)
	$(MAKE) --no-print-directory check-x CHECKS=$(ECO_CHECKS) X_RTL_ROOT=$(ECO_CHECKS)/x/revision

check-slvt-eco: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_CHECKS)
	! python3 scripts/slvt_share.py tests/cases/slvt_bad.v
	python3 scripts/slvt_share.py $(ECO_LAYOUT)/final.v --module ksf_bank > $(ECO_CHECKS)/slvt.txt; \
	  status=$$?; cat $(ECO_CHECKS)/slvt.txt; exit $$status

# placement and scan targets of the revised layout
# the outline and floorplan are frozen at the base's, so the starting
# utilization is the base's own
check-floorplan-eco: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_CHECKS)
	! python3 scripts/check_floorplan.py ksf_bank tests/cases/floorplan_bad/bank.def tests/cases/floorplan_bad/bank.def > /dev/null
	python3 scripts/check_floorplan.py ksf_bank $(ECO_START)/floorplan.def $(ECO_LAYOUT)/final.def > $(ECO_CHECKS)/floorplan.txt; \
	  status=$$?; cat $(ECO_CHECKS)/floorplan.txt; exit $$status

# flat timing of the base's top around the revised bank
check-timing-flat-eco: $(ECO_LAYOUT)/final.odb
	$(MAKE) --no-print-directory check-timing-flat FLAT_BANK=$(ECO_LAYOUT) FLAT_OUT=$(ECO_CHECKS)/flat

# the revision spends the issue loop's reserve and need only close in its cycle
eco_issue_loop = RESULTS=$(ECO_LAYOUT) RESERVE=0 ENDPOINTS=eco/issue_loop_endpoints.tcl SDC=$(1) \
  sta -exit scripts/issue_loop_slack.tcl > $(ECO_CHECKS)/issue_loop/$(2).log 2>&1
check-issue-loop-eco: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_CHECKS)/issue_loop
	! $(call eco_issue_loop,tests/cases/issue_loop_bad.sdc,bad)
	grep -q "short of the reserve" $(ECO_CHECKS)/issue_loop/bad.log
	$(call eco_issue_loop,constraints/ksf_bank.sdc,ksf_bank); \
	  status=$$?; grep "issue loop:" $(ECO_CHECKS)/issue_loop/ksf_bank.log; exit $$status
