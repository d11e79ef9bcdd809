# landing checks
SIGNOFF_CI = build/signoff-ci

CI_JOBS ?= 3

.PHONY: ci ci-function ci-function-top ci-function-bank ci-flow ci-early

# the top's and the bank's function checks and the bank's flow side by side
ci:
	$(MAKE) -j $(CI_JOBS) ci-function ci-flow ci-early

ci-function: ci-function-top ci-function-bank

ci-function-top:
	signoff run signoff/kestrel_sf.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/kestrel_sf -j 8

ci-function-bank:
	signoff run signoff/ksf_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ksf_bank -j 8

# the bank through global placement, its equivalence and the floorplan targets
ci-flow: place-ksf_bank check-floorplan check-eq

ci-early: place-ksf_bank synth-kestrel_sf
	signoff run signoff/ksf_bank.toml --early $(BUILD)/ksf_bank/place.def --out $(SIGNOFF_CI)/ksf_bank.early -j 8
	signoff run signoff/kestrel_sf.toml --early $(BUILD)/kestrel_sf/synth.v --out $(SIGNOFF_CI)/kestrel_sf.early -j 8

# both revisions at both levels to GDS, the sign-off of each, then the own
# checks of each revision. a top's levels check reads its bank's run, so the
# two banks run first, side by side, and then the two tops.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = build/signoff
eco_views = $(REVISION_B_BANK_VIEWS) $(foreach kind,$(HANDOFF),$(REVISION_B_BANK)/views/ksf_bank.$(kind)) \
  $(REVISION_B_TOP)/final.gds
# revision B's synthesis and ECO write the files that its views are made from,
# so each step runs in a make of its own
views-eco: views
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) $(eco_views) eco-top $(foreach kind,$(HANDOFF),$(REVISION_B_TOP)/views/kestrel_sf.$(kind))
.PHONY: views-eco

signoff: views
	status=0; \
	$(MAKE) views-eco || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	for pair in "ksf_bank ksf_bank-eco" "kestrel_sf kestrel_sf-eco"; do \
	  pids=""; for name in $$pair; do \
	    signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for name in $$pair; do echo "signoff/$$name.toml"; cat $(SIGNOFF_LOGS)/$$name.log; done; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status
.PHONY: signoff
