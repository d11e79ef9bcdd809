ECO = build/eco
ECO_SOURCES = $(ECO)/src

.PHONY: eco-sources eco-synth

# revision B: copies of rtl/ and tb/ with the change applied, and design files
# that name the copies
eco-sources:
	$(call patched_rtl,$(ECO_SOURCES),eco/rtl.patch)
	cp -r tb $(ECO_SOURCES)/
	patch -s -d $(ECO_SOURCES) -p0 < eco/tb.patch
	python3 scripts/eco_design.py design.json $(ECO_SOURCES)/design.json --root $(ECO_SOURCES) --bench-inc eco/tb
	python3 scripts/eco_design.py designs/ksf_bank.json $(ECO_SOURCES)/designs/ksf_bank.json --root $(ECO_SOURCES) \
	  --bench-inc eco/tb

# the bank of revision B, synthesized as the base's synth stage does it
eco-synth: eco-sources
	@mkdir -p $(ECO)/flow/ksf_bank
	sed 's|^rtl/|$(ECO_SOURCES)/rtl/|' flow/ksf_bank/rtl.f > $(ECO_SOURCES)/ksf_bank.f
	$(call synthesize_files,ksf_bank,$(ECO_SOURCES)/ksf_bank.f,$(ECO)/flow/ksf_bank) > $(ECO)/flow/ksf_bank/synth.log 2>&1

# revision B's port traces against the base's, both under the base's bench. a
# probe in each bank logs every issue with the in-flight entries of its set; a
# request may issue beside them only as a LOOKUP beside LOOKUPs, and each run's
# first change must come from such an issue. the bad case flags every in-flight
# entry as a LOOKUP.
ECO_TRACES = $(CHECKS)/traces/eco
ISSUE_PROBE = tests/traces/ksf_issue_probe.sv

.PHONY: check-traces-eco eco-traces-base eco-traces-revision eco-traces-bad

eco-traces-base eco-traces-revision eco-traces-bad: TRACE_BUILD += $(ISSUE_PROBE)

eco-traces-base:
	$(call trace_run,$(ECO_TRACES)/base)

eco-traces-revision:
	$(call patched_rtl,$(ECO_TRACES)/revision_rtl,eco/rtl.patch)
	$(call trace_run,$(ECO_TRACES)/revision,$(ECO_TRACES)/revision_rtl)

eco-traces-bad:
	$(call patched_rtl,$(ECO_TRACES)/bad_rtl,eco/rtl.patch)
	patch -s -d $(ECO_TRACES)/bad_rtl -p0 < $(BAD_RTL)/eco_lookup_flag_all.patch
	$(call trace_run,$(ECO_TRACES)/bad,$(ECO_TRACES)/bad_rtl) || true

check-traces-eco: eco-traces-base eco-traces-revision eco-traces-bad
	! python3 scripts/explain_traces.py $(ECO_TRACES)/base $(ECO_TRACES)/bad --issues > $(ECO_TRACES)/bad.txt
	grep -q "not explained: LOOKUP txid .* no LOOKUP" $(ECO_TRACES)/bad.txt
	python3 scripts/explain_traces.py $(ECO_TRACES)/base $(ECO_TRACES)/revision --issues > $(ECO_TRACES)/revision.txt; \
	  status=$$?; grep "^run \|^  first change\|^FAIL\|^PASS" $(ECO_TRACES)/revision.txt; exit $$status
