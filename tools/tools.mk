# synthesis: level, then the bank's timing view for the top (may be empty)
SYNTHESIS_TOOL = gatesyn
synthesize = THREADS=$(THREADS) BANK_LIB=$(2) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(BUILD)/$(1) flow/$(1)/rtl.f
# the same from another file list, into another folder: level, file list, folder
synthesize_files = THREADS=$(THREADS) BANK_LIB= $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(3) $(2)

# layout: level, script, corners
LAYOUT_TOOL = laypnr
layout = LEVEL=$(1) RESULTS=$(BUILD)/$(1) VIEWS=$(BUILD)/ksf_bank/views THREADS=$(THREADS) CORNERS="$(3)" \
	$(LAYOUT_TOOL) -exit $(2)

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version

# checks: four-state simulation of a file list (list, top, log), the same on
# netlists without delays, and equivalence of the bank (name, netlist, stages,
# work folder, RTL patch)
SIMULATOR = poppy
simulate = timeout 900 $(SIMULATOR) sim --threads $(THREADS) --seed 1 -f $(1) --top $(2) > $(3) 2>&1
simulate_netlist = timeout 1800 $(SIMULATOR) sim -nospecify --threads $(THREADS) --seed 1 -f $(1) --top $(2) > $(3) 2>&1
check_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
