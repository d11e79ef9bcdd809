HANDOFF_OUT = build/handoff
REVISION_B = $(ECO)/flow
REVISION_B_BANK = $(REVISION_B)/ksf_bank
REVISION_B_TOP = $(REVISION_B)/kestrel_sf

.PHONY: handoff handoff-A handoff-B eco-top

# revision A first, so that its folders stand even when revision B cannot be built
handoff: handoff-A handoff-B
handoff-B: eco-top

# a list of input hashes, rewritten only when a hash differs: file, inputs
define content_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# layout sessions of revision B: results, and the bank's views for the top, under $(REVISION_B)
layout_revision_b = $(let BUILD,$(REVISION_B),$(call layout,$(1),$(2),$(3)))

# revision B's bank
# its layout comes from the ECO stage's own rules. this rule only stops a
# hand-off that would go ahead without it.
$(REVISION_B_BANK)/final.%:
	@echo "FAIL handoff: no $@; revision B needs the ECO stage's layout of the bank first" >&2; exit 1

REVISION_B_BANK_VIEWS = $(REVISION_B_BANK)/views/ksf_bank.lef $(foreach corner,$(VIEW_CORNERS),$(REVISION_B_BANK)/views/ksf_bank_$(corner).lib)

$(eval $(call content_hash,$(REVISION_B_BANK)/views.sha,$(REVISION_B_BANK)/final.odb $(REVISION_B_BANK)/final.spef $(settings_ksf_bank) flow/views.tcl))
$(REVISION_B_BANK)/views/ksf_bank.lef: $(REVISION_B_BANK)/views.sha
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=final $(call layout_revision_b,ksf_bank,flow/views.tcl,$(corner)) > $(REVISION_B_BANK)/views_$(corner).log 2>&1 &&) true

$(foreach corner,$(VIEW_CORNERS),$(REVISION_B_BANK)/views/ksf_bank_$(corner).lib): $(REVISION_B_BANK)/views/ksf_bank.lef ;

$(foreach kind,$(HANDOFF),$(REVISION_B_BANK)/views/ksf_bank.$(kind)): $(REVISION_B_BANK)/views/ksf_bank.%: $(REVISION_B_BANK)/final.odb $(REVISION_B_BANK)/final.%
	@mkdir -p $(@D)
	cp $(REVISION_B_BANK)/final.$* $@

# revision B's top
# the netlist, placement and routing of revision A, with the bank's layout of
# revision B streamed into the GDS and its timing views read for the top's
$(foreach kind,odb def v spef sdc,$(REVISION_B_TOP)/final.$(kind)): $(REVISION_B_TOP)/final.%: $(BUILD)/kestrel_sf/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/kestrel_sf/final.$* $@

$(eval $(call content_hash,$(REVISION_B_TOP)/gds.sha,$(REVISION_B_TOP)/final.odb $(REVISION_B_BANK)/views/ksf_bank.gds $(REVISION_B_BANK_VIEWS) flow/load.tcl tools/layout_steps.tcl flow/kestrel_sf/settings.tcl flow/merge_gds.tcl))
$(REVISION_B_TOP)/final.gds: $(REVISION_B_TOP)/gds.sha
	$(call layout_revision_b,kestrel_sf,flow/merge_gds.tcl,$(SLOW_CORNER)) > $(REVISION_B_TOP)/merge_gds.log 2>&1

$(eval $(call content_hash,$(REVISION_B_TOP)/views.sha,$(REVISION_B_TOP)/final.odb $(REVISION_B_TOP)/final.spef $(REVISION_B_BANK_VIEWS) flow/load.tcl tools/layout_steps.tcl flow/kestrel_sf/settings.tcl constraints/kestrel_sf.sdc flow/views.tcl))
$(REVISION_B_TOP)/views/kestrel_sf.lef: $(REVISION_B_TOP)/views.sha
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=final $(call layout_revision_b,kestrel_sf,flow/views.tcl,$(corner)) > $(REVISION_B_TOP)/views_$(corner).log 2>&1 &&) true

$(foreach corner,$(VIEW_CORNERS),$(REVISION_B_TOP)/views/kestrel_sf_$(corner).lib): $(REVISION_B_TOP)/views/kestrel_sf.lef ;

$(foreach kind,$(HANDOFF),$(REVISION_B_TOP)/views/kestrel_sf.$(kind)): $(REVISION_B_TOP)/views/kestrel_sf.%: $(REVISION_B_TOP)/final.%
	@mkdir -p $(@D)
	cp $< $@

# the files that the sign-off of revision B's top reads
eco-top: $(foreach kind,odb def v spef sdc gds,$(REVISION_B_TOP)/final.$(kind)) $(REVISION_B_TOP)/views/kestrel_sf.lef

# hand-off folders
# a folder holds its level's views, the results of the configuration's last
# sign-off run and the pending rows that apply, with a manifest of their hashes
build/signoff/%/report.json:
	@echo "FAIL handoff: no sign-off run of signoff/$*.toml ($@)" >&2; exit 1

handoff_views = $(addprefix $(2)/,$(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(foreach kind,$(HANDOFF),$(1).$(kind)))

# revision, level, views folder, sign-off configuration, further options of the record
define handoff_level
$(eval $(call content_hash,$(HANDOFF_OUT)/$(1)/$(2).sha,$(call handoff_views,$(2),$(3)) $(4) build/signoff/$(basename $(notdir $(4)))/report.json signoff/pending scripts/handoff_record.py))
$(HANDOFF_OUT)/$(1)/$(2)/manifest.sha256: $(HANDOFF_OUT)/$(1)/$(2).sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(call handoff_views,$(2),$(3)) $$(@D)/
	python3 scripts/handoff_record.py $(4) $$(@D) $(5)
	cd $$(@D) && sha256sum $$$$(ls) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256

handoff-$(1): $(HANDOFF_OUT)/$(1)/$(2)/manifest.sha256
endef

# the project's own rows concern the checks of revision A's slice
$(eval $(call handoff_level,A,ksf_bank,$(BUILD)/ksf_bank/views,signoff/ksf_bank.toml))
$(eval $(call handoff_level,A,kestrel_sf,$(BUILD)/kestrel_sf/views,signoff/kestrel_sf.toml,--own))
$(eval $(call handoff_level,B,ksf_bank,$(REVISION_B_BANK)/views,signoff/ksf_bank-eco.toml))
$(eval $(call handoff_level,B,kestrel_sf,$(REVISION_B_TOP)/views,signoff/kestrel_sf-eco.toml))
