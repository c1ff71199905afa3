# ----------------------------------------------------------------------------
# equiv.mk   equivalence of the netlists against the RTL with eqcheck
# ----------------------------------------------------------------------------

# The RTL is proved against the synthesized netlist, and that netlist against
# the last one of the layout flow, register by register. The placed netlist,
# with scan stitched, is the last one in CI; EQUIV_NETLIST set to the
# synthesized netlist leaves the second proof out.
EQUIV_NETLIST ?= build/pnr/dp_bam.place.v
EQUIV_DIR     := build/equiv

build/pnr/dp_bam.place.v: build/pnr/dp_bam.place.odb ;

# Liberty by real path, since eqcheck refuses a path through a link
EQUIV_MACRO   ?= fakeram_256x64
ASAP7_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                 $(ASAP7_LIB_DIR)/$(EQUIV_MACRO).lib
comma := ,
EQUIV_LIBERTY_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

# Once scan is stitched, scan_en is held at 0 and scan_out, which synthesis
# ties to 0, is taken off both netlists. Tap, fill and decap cells have no
# function.
EQUIV_STRIP_CELLS := s/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n//mg
EQUIV_STRIP_SCAN  := s/(module\s+dp_bam\s*\()([^;]*?)(\)\s*;)/$$1.join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)).$$3/se; \
                     s/^(\s*)output(\s+\[9:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m

# synth.mk is read after this file, so the synthesized netlist is named in full.
EQUIV_SYNTH_NETLIST := build/synth/dp_bam.synth.v

.PHONY: equiv equiv-synth equiv-layout

equiv: equiv-synth $(if $(filter $(EQUIV_SYNTH_NETLIST),$(EQUIV_NETLIST)),,equiv-layout)

equiv-synth: $(EQUIV_SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/synth && mkdir -p $(EQUIV_DIR)/synth/in
	gatesyn ref --top dp_bam $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    -o $(EQUIV_DIR)/synth/in/ref.v --findings $(EQUIV_DIR)/synth/in/ref.findings $(RTL_FILES) \
	    > $(EQUIV_DIR)/synth/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/ref.log; exit 1; }
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/synth/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv.yaml > $(EQUIV_DIR)/synth/job.yaml
	cd $$(realpath $(EQUIV_DIR)/synth) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status

equiv-layout: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST) | equiv-synth
	rm -rf $(EQUIV_DIR)/layout && mkdir -p $(EQUIV_DIR)/layout/in
	@if grep -q -E '\bSDF[HL]x[0-9]' $(EQUIV_NETLIST); then \
	    scan_strip='$(EQUIV_STRIP_SCAN)'; constants='constants: {scan_en: 0}'; \
	else \
	    scan_strip=''; constants=''; \
	fi; \
	perl -0pe "$$scan_strip" $(EQUIV_SYNTH_NETLIST) > $(EQUIV_DIR)/layout/in/golden.v; \
	perl -0pe '$(EQUIV_STRIP_CELLS);'"$$scan_strip" $(EQUIV_NETLIST) > $(EQUIV_DIR)/layout/in/netlist.v; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@CONSTANTS@|$$constants|" tools/equiv_layout.yaml \
	    | grep -v '^$$' > $(EQUIV_DIR)/layout/job.yaml
	cd $$(realpath $(EQUIV_DIR)/layout) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status
