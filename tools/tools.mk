# =====================================================================
# tools.mk : commands and options of the design tools
# =====================================================================

# Programs
SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
PICTURE_TOOL  := openroad
SIGNOFF_TOOL  := signoff

# Synthesis
# Flops are mapped to DFFHQN cells only, since each has a scan twin
# (SDFH); DFFHQx4 has none. Scan cells, latches, asynchronous and
# falling-edge flops, clock gates other than the instantiated ICGx1 and
# the platform's congesting *xp* cells are barred.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW  := TIELOx1_ASAP7_75t_L L
SYNTH_EFFORT   ?= medium

# $(call synthesize,TOP,NETLIST,SDC,REPORTS,LIBS,FILES,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl -top $(1) -netlist $(2) -sdc $(3) -reports $(4) \
	-threads $(THREADS) -effort $(SYNTH_EFFORT) -sdc_dir /opt/signoff \
	-libs "$(5)" -dont_use "$(SYNTH_DONT_USE)" \
	-tie_high "$(SYNTH_TIE_HIGH)" -tie_low "$(SYNTH_TIE_LOW)" $(6) > $(7) 2>&1 \
	|| { tail -30 $(7); exit 1; }

# Layout
# $(call layout,SCRIPT,LOG): one stage script in a fresh session.
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# Simulation and equivalence
SIM_RUN   = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

# Sign-off
# $(call signoff_early,CONFIG,DEF,OUT)
signoff_early = $(SIGNOFF_TOOL) run $(1) -j $(THREADS) --early $(2) --out $(3)

# Versions, recorded with each stage's inputs.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)
