THREADS ?= 4
BUILD ?= build/flow
VIEW_STAGE_ksf_bank ?= final
VIEW_STAGE_kestrel_sf = final
SLOW_CORNER = SS
HOLD_CORNERS = SS FF
VIEW_CORNERS = SS TT FF
PICTURE_STAGE ?= final
LEVELS = ksf_bank kestrel_sf

include tools/tools.mk

.PHONY: all synth floorplan place cts route eco final views check-floorplan tool-versions clean FORCE
.DELETE_ON_ERROR:

# both revisions' views; make handoff adds the sign-off results
all: views views-eco

synth floorplan place cts route eco final views: %: %-ksf_bank %-kestrel_sf

# a stage reruns when the content of its inputs changes. each stage has a
# list of input hashes that is rewritten only when a hash differs, so file
# dates alone never start a stage.
define input_hash
$(BUILD)/$(1)/$(2).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

BANK_VIEWS = $(BUILD)/ksf_bank/views/ksf_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/ksf_bank/views/ksf_bank_$(corner).lib)
HANDOFF = gds v spef sdc

settings_ksf_bank = flow/load.tcl tools/layout_steps.tcl flow/ksf_bank/settings.tcl constraints/ksf_bank.sdc flow/setup_reserve.tcl flow/ksf_bank/issue_loop.tcl
settings_kestrel_sf = flow/load.tcl tools/layout_steps.tcl flow/kestrel_sf/settings.tcl constraints/kestrel_sf.sdc flow/setup_reserve.tcl $(BANK_VIEWS)
blocks_kestrel_sf = $(BUILD)/ksf_bank/views/ksf_bank.gds

define level_rules
# the top is synthesized with the bank as a black box
$(eval $(call input_hash,$(1),synth,tools/synth.tcl flow/$(1)/rtl.f $$(shell cat flow/$(1)/rtl.f) constraints/$(1).sdc))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	$$(call synthesize,$(1),) > $(BUILD)/$(1)/synth.log 2>&1

$(eval $(call input_hash,$(1),floorplan,$(BUILD)/$(1)/synth.v $$(settings_$(1)) flow/read_lefs.tcl flow/$(1)/floorplan.tcl))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$(call layout,$(1),flow/$(1)/floorplan.tcl,$(SLOW_CORNER)) > $(BUILD)/$(1)/floorplan.log 2>&1

$(eval $(call input_hash,$(1),scan,$(BUILD)/$(1)/floorplan.odb $$(settings_$(1)) flow/scan_swap.tcl))
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sha
	$$(call layout,$(1),flow/scan_swap.tcl,$(SLOW_CORNER)) > $(BUILD)/$(1)/scan.log 2>&1

$(eval $(call input_hash,$(1),grid,$(BUILD)/$(1)/scan.odb $$(settings_$(1)) flow/$(1)/grid.tcl))
$(BUILD)/$(1)/grid.odb: $(BUILD)/$(1)/grid.sha
	$$(call layout,$(1),flow/$(1)/grid.tcl,$(SLOW_CORNER)) > $(BUILD)/$(1)/grid.log 2>&1

$(eval $(call input_hash,$(1),place,$(BUILD)/$(1)/grid.odb $$(settings_$(1)) flow/place.tcl flow/scan_stitch.tcl))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$(call layout,$(1),flow/place.tcl,$(SLOW_CORNER)) > $(BUILD)/$(1)/place.log 2>&1

$(eval $(call input_hash,$(1),cts,$(BUILD)/$(1)/place.odb $$(settings_$(1)) flow/cts.tcl flow/scan_restitch.tcl))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$$(call layout,$(1),flow/cts.tcl,$(HOLD_CORNERS)) > $(BUILD)/$(1)/cts.log 2>&1

$(eval $(call input_hash,$(1),route,$(BUILD)/$(1)/cts.odb $$(settings_$(1)) flow/route.tcl flow/route_mend.tcl))
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$$(call layout,$(1),flow/route.tcl,$(HOLD_CORNERS)) > $(BUILD)/$(1)/route.log 2>&1

$(eval $(call input_hash,$(1),eco,$(BUILD)/$(1)/route.odb $$(settings_$(1)) flow/eco.tcl flow/route_mend.tcl))
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha
	$$(call layout,$(1),flow/eco.tcl,$(HOLD_CORNERS)) > $(BUILD)/$(1)/eco.log 2>&1

$(eval $(call input_hash,$(1),final,$(BUILD)/$(1)/eco.odb $$(settings_$(1)) flow/final.tcl $$(blocks_$(1))))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha
	$$(call layout,$(1),flow/final.tcl,$(HOLD_CORNERS)) > $(BUILD)/$(1)/final.log 2>&1

# hand-off views: abstract and timing views, one session a corner, then the
# layout, netlist, parasitics and constraints of the final database
$(eval $(call input_hash,$(1),views,$(BUILD)/$(1)/$(VIEW_STAGE_$(1)).odb $$(settings_$(1)) flow/views.tcl))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sha
	@mkdir -p $$(@D)
	$$(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=$(VIEW_STAGE_$(1)) $$(call layout,$(1),flow/views.tcl,$$(corner)) > $(BUILD)/$(1)/views_$$(corner).log 2>&1 &&) true

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef ;

$(foreach kind,$(HANDOFF),$(BUILD)/$(1)/views/$(1).$(kind)): $(BUILD)/$(1)/views/$(1).%: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.$$* $$@

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach kind,$(HANDOFF),$(BUILD)/$(1)/views/$(1).$(kind))

picture-$(1): $(BUILD)/$(1)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS=$(BUILD)/$(1) VIEWS=$(BUILD)/ksf_bank/views PICTURE_STAGE=$(PICTURE_STAGE) \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/grid.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) views-$(1) picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# floorplan and scan targets of the placed bank; the bad case must fail
check-floorplan: $(BUILD)/ksf_bank/place.odb
	! python3 scripts/check_floorplan.py ksf_bank tests/cases/floorplan_bad/bank.def tests/cases/floorplan_bad/bank.def > /dev/null
	python3 scripts/check_floorplan.py ksf_bank $(BUILD)/ksf_bank/floorplan.def $(BUILD)/ksf_bank/place.def

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

include mk/ci.mk
include mk/docs.mk
include mk/checks.mk

# protocol models, outside CI
model:
	$(MAKE) -C model
.PHONY: model

include mk/eco.mk
include mk/handoff.mk
include mk/eco_layout.mk
