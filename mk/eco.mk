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
