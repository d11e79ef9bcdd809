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
