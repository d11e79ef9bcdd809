# synthesis: level, then the bank's timing view for the top (may be empty)
SYNTHESIS_TOOL = gatesyn
synthesize = THREADS=$(THREADS) BANK_LIB=$(2) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(BUILD)/$(1) flow/$(1)/rtl.f

# layout: level, script, corners
LAYOUT_TOOL = laypnr
layout = LEVEL=$(1) RESULTS=$(BUILD)/$(1) VIEWS=$(BUILD)/ksf_bank/views THREADS=$(THREADS) CORNERS="$(3)" \
	$(LAYOUT_TOOL) -exit $(2)

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version
