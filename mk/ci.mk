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

# every level to GDS, sign-off of each, then the project's own checks;
# the bank's run must come first, since the top's levels check reads it
signoff: views
	status=0; \
	signoff run signoff/ksf_bank.toml -j 8 || status=1; \
	signoff run signoff/kestrel_sf.toml -j 8 || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
.PHONY: signoff
