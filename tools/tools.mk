# =====================================================================
# tools.mk : commands and options of the design tools
# =====================================================================

# Programs
SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
PICTURE_TOOL  := openroad
GDS_TOOL      := klayout
SIGNOFF_TOOL  := signoff

# Synthesis
# Flops are mapped to DFFHQN cells only, since each has a scan twin
# (SDFH); DFFHQx4 has none. Scan cells, latches, asynchronous and
# falling-edge flops, clock gates other than the instantiated ICGx1 and
# the register clock gate of SYNTH_CLOCK_GATING, and the platform's
# congesting *xp* cells are barred.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4DC* ICGx5* ICGx6* ICGx8*

# Register clock gating: gate cell, fewest and most registers behind one
# gate. The gate drives its registers without a tree of buffers, so the
# enable loses only the gate's own delay against them. At the slow corner
# ICGx4 drives 16 register clock pins (7.4 fF) and their short wires
# within the 55 ps that the clock tree aims at; ICGx1 reaches that slew
# at about 5 fF. A disabled gate draws about a fifth of the clock energy
# of one idle register, and ICGx4 has the area of one register, so a
# gate pays for itself from two registers on (plan, section 18).
SYNTH_CLOCK_GATING ?= ICGx4_ASAP7_75t_L 2 16
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW  := TIELOx1_ASAP7_75t_L L
SYNTH_EFFORT   ?= medium

# $(call synthesize,TOP,NETLIST,SDC,REPORTS,LIBS,FILES,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl -top $(1) -netlist $(2) -sdc $(3) -reports $(4) \
	-threads $(THREADS) -effort $(SYNTH_EFFORT) -sdc_dir /opt/signoff \
	-libs "$(5)" -dont_use "$(SYNTH_DONT_USE)" \
	-tie_high "$(SYNTH_TIE_HIGH)" -tie_low "$(SYNTH_TIE_LOW)" -clock_gating "$(SYNTH_CLOCK_GATING)" $(6) > $(7) 2>&1 \
	|| { tail -30 $(7); exit 1; }

# Layout
# $(call layout,SCRIPT,LOG): one stage script in a fresh session.
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# Settings of laypnr's own, which the top's stage scripts source after
# reading the design; OpenROAD has no such commands.
export LAYOUT_TOOL_SETTINGS := tools/laypnr.tcl

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call stream_gds,DEF,TOP,LEFS,GDS FILES,EMPTY CELLS,GDS,LOG): KLayout
# reads the DEF with the LEFs of a technology file written beside it,
# puts the cells' GDS in place and writes the GDS. Cells whose names
# match EMPTY may have no layout.
stream_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	--output $(basename $(6)).lyt --lef-files $(TECH_LEF) $(3) --reference-dir $(dir $(1)) && \
	GDS_ALLOW_EMPTY='$(5)' $(GDS_TOOL) -zz -rd design_name=$(2) -rd in_def=$(1) -rd in_files="$(4)" \
	-rd seal_file= -rd out_file=$(6) -rd tech_file=$(basename $(6)).lyt -rd layer_map= \
	-r $(FLOW_HOME)/util/def2stream.py > $(7) 2>&1 || { tail -30 $(7); exit 1; }

# $(call merge_gds,DEF,TOP,LEFS,GDS FILES,EMPTY CELLS,GDS,LOG): as
# stream_gds, for a design whose hardened blocks' GDS carry the kit's
# cells again; each cell is taken from the first file that holds it.
merge_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	--output $(basename $(6)).lyt --lef-files $(TECH_LEF) $(3) --reference-dir $(dir $(1)) && \
	$(GDS_TOOL) -zz -rd design_name=$(2) -rd in_def=$(1) -rd in_files="$(4)" -rd allow_empty='$(5)' \
	-rd out_file=$(6) -rd tech_file=$(basename $(6)).lyt -r tools/merge_gds.py > $(7) 2>&1 \
	|| { tail -30 $(7); exit 1; }

# Simulation and equivalence
SIM_RUN   = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

# $(call four_state_run,FILE LIST,TOP,INCLUDE FOLDERS,OPTIONS,LOG): one
# run in four states from X, with its last lines shown when it fails.
four_state_run = $(SIM_RUN) --timescale 1ns/1ps $(4) $(foreach folder,$(3),-I $(folder)) -f $(1) --top $(2) \
	> $(5) 2>&1 || { tail -20 $(5); exit 1; }

# Netlists run without the cells' timing; the reset bench may write no
# file and call no C.
SCAN_FLUSH_SIM_OPTIONS := -nospecify
RESET_SIM_OPTIONS      := --no-outside=files

# $(call equivalence,TOP,NETLIST,FOLDER,STAGES,CLOCK,RESET,HELD,REMOVED,LIBS,RTL):
# the routed netlist against the RTL from the active-low RESET, in
# functional mode with the HELD inputs at 0 and the REMOVED scan outputs
# taken off both designs. eqcheck runs in the folder's real path, since
# it refuses a path through a link.
equivalence = mkdir -p $(3)/inputs && \
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	-o $(3)/inputs/reference.v $(10) > $(3)/reference.log 2>&1 && \
	tclsh tools/equiv.tcl $(3) $(1) $(2) $(4) $(5) $(6) "$(7)" "$(8)" "$(9)" $(THREADS) && \
	cd "$$(realpath $(3))" && { $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; \
	echo "eqcheck exit $$status" | tee -a equiv.log; exit $$status; }

# Sign-off
# $(call signoff_early,CONFIG,DEF,OUT)
signoff_early = $(SIGNOFF_TOOL) run $(1) -j $(THREADS) --early $(2) --out $(3)

# $(call signoff_run,CONFIG,OUT,OPTIONS[,JOBS]). SIGNOFF_OPTIONS is added
# to every whole run (``--release`` for the release runs); the top's runs
# take SIGNOFF_TOP_JOBS jobs.
SIGNOFF_JOBS     ?= $(THREADS)
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_OPTIONS  ?=
signoff_run = $(SIGNOFF_TOOL) run $(1) -j $(or $(4),$(SIGNOFF_JOBS)) --out $(2) $(3)

# Versions, recorded with each stage's inputs.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)
