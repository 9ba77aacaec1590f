# Release 1.3 layout: the patch on the spare cells of release 1.2's final layout

BASE_DIR ?= $(BUILD_DIR)
ECO_BUILD ?= build/guapore_qec_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_MACRO_LEFS := $(MACROS:%=$(BASE_DIR)/views/%.lef)
ECO_MACRO_LIBS := $(MACROS:%=$(BASE_DIR)/views/%.lib)
ECO_PATCH := eco/patch.v
ECO_LAYOUT = BASE_DIR=$(BASE_DIR) ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH) ECO_TAPS=$(ECO_BUILD)/tap_candidates.tsv \
  ECO_DRIVE=$(ECO_BUILD)/spare_drive.tsv \
  ECO_MACRO_LEFS="$(ECO_MACRO_LEFS)" MACRO_LEFS="$(ECO_MACRO_LEFS)" MACRO_LIBS="$(ECO_MACRO_LIBS)" $(LAYOUT)

.PHONY: eco-layout eco-masks eco-taps eco-taps-bad eco-timing eco-spares eco-spares-bad eco-layers eco-layers-bad eco-opens eco-opens-bad

eco-layout: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds

# taps
# Each net that the patch taps is found in the base's netlist and proved equal to its signal in the
# 1.3 RTL, which eco-src makes from rtl/ and the RTL patch.
eco-taps: $(ECO_BUILD)/tap_candidates.tsv

$(ECO_STAMPS)/eco_taps: $(BASE_DIR)/final.v eco/taps.py $(ECO_PATCHES) $(RTL_FILES) $(LIB_SLOW) FORCE
	$(write_stamp)

$(ECO_BUILD)/tap_candidates.tsv: $(ECO_STAMPS)/eco_taps | eco-src
	python3 eco/taps.py --netlist $(BASE_DIR)/final.v --design $(ECO_SRC)/design.json --liberty $(LIB_SLOW) \
	  --blackbox $(ECO_MACRO_LIBS) --work $(ECO_BUILD)/taps --output $@ > $(ECO_BUILD)/taps.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/taps.log; false)
	@grep "^taps:" $(ECO_BUILD)/taps.log

# The proof of the muxes' conditions must stop on a false claim: bit 16's D read as 1 on a status read.
eco-taps-bad: $(ECO_BUILD)/tap_candidates.tsv
	@if ECO_TAPS_BAD_CLAIM=1 python3 eco/taps.py --netlist $(BASE_DIR)/final.v --design $(ECO_SRC)/design.json \
	  --liberty $(LIB_SLOW) --blackbox $(ECO_MACRO_LIBS) --work $(ECO_BUILD)/taps_bad --output $(ECO_BUILD)/taps_bad.tsv \
	  > $(ECO_BUILD)/taps_bad.log 2>&1; then echo "eco-taps-bad: the proof passed a false claim"; exit 1; fi
	@grep "is not 1 on every status read" $(ECO_BUILD)/taps_bad.log
	@echo "eco-taps-bad: the proof stopped on the false claim, as it must"

# load limits of the spare outputs at the slow corner
$(ECO_STAMPS)/eco_drive: eco/drive.py eco/taps.py $(LIB_SLOW) FORCE
	$(write_stamp)

$(ECO_BUILD)/spare_drive.tsv: $(ECO_STAMPS)/eco_drive
	python3 eco/drive.py --liberty $(LIB_SLOW) --output $@

# patch on the spares, routed in a session of its own
# The router meets congestion that distance alone does not show. A pass whose routed tapped nets
# exceed their allowance is followed by another, which chooses the spares with the detours measured
# so far, until none is over, the choice repeats or three passes are made. A later pass can route
# worse, since one net's new spare moves others, so the pass with the least excess is made again
# from the measures that it started with. A routing violation left in a pass counts as 10 mm of
# excess, so a pass that routes clean is preferred.
ECO_ROUTE = $(ECO_LAYOUT)
ECO_PASS = ECO_DETOURS=$(ECO_BUILD)/detours_$$pass.tsv $(ECO_LAYOUT) -log $(ECO_BUILD)/connect.log eco/connect.tcl \
	  && ECO_ROUTE_INPUT=$(ECO_BUILD)/patched.def ECO_ROUTE_NETS=$(ECO_BUILD)/eco_nets_first.txt \
	    ECO_ROUTE_DRC=$(ECO_BUILD)/route_first_drc.rpt ECO_ROUTE_OUTPUT=$(ECO_BUILD)/route_first.def \
	    $(ECO_ROUTE) -log $(ECO_BUILD)/route_first.log eco/route.tcl \
	  && python3 eco/splice.py --patched $(ECO_BUILD)/patched.def --routed $(ECO_BUILD)/route_first.def \
	    --nets $(ECO_BUILD)/eco_nets_first.txt --output $(ECO_BUILD)/patched_first.def \
	  && ECO_ROUTE_INPUT=$(ECO_BUILD)/patched_first.def ECO_ROUTE_NETS=$(ECO_BUILD)/eco_nets_rest.txt \
	    ECO_ROUTE_DRC=$(ECO_BUILD)/route_drc.rpt ECO_ROUTE_OUTPUT=$(ECO_BUILD)/route_session.def \
	    $(ECO_ROUTE) -log $(ECO_BUILD)/route.log eco/route.tcl \
	  && python3 eco/splice.py --patched $(ECO_BUILD)/patched_first.def --routed $(ECO_BUILD)/route_session.def \
	    --nets $(ECO_BUILD)/eco_nets_rest.txt --output $@.new

$(ECO_STAMPS)/eco_patch: $(BASE_DIR)/final.odb $(ECO_BUILD)/tap_candidates.tsv $(ECO_BUILD)/spare_drive.tsv $(ECO_PATCH) eco/connect.tcl \
  eco/spare_check.tcl eco/route.tcl eco/splice.py eco/detours.py eco/layout.mk flow/settings.tcl flow/regions.tcl FORCE
	$(write_stamp)

$(ECO_BUILD)/final.def: $(ECO_STAMPS)/eco_patch
	rm -f $(ECO_BUILD)/detours*.tsv $(ECO_BUILD)/detours.log $(ECO_BUILD)/spares_chosen.tsv
	best=1; least=; last=1; \
	for pass in 1 2 3; do \
	  echo "eco: pass $$pass" | tee -a $(ECO_BUILD)/detours.log; \
	  $(ECO_PASS) || exit 1; \
	  last=$$pass; \
	  python3 eco/detours.py --def $@.new --taps $(ECO_BUILD)/taps.tsv --budgets $(ECO_BUILD)/budgets.tsv \
	    --output $(ECO_BUILD)/detours.tsv >> $(ECO_BUILD)/detours.log; status=$$?; \
	  [ $$status -eq 0 ] || [ $$status -eq 3 ] || { tail -2 $(ECO_BUILD)/detours.log; exit 1; }; \
	  cp $(ECO_BUILD)/detours.tsv $(ECO_BUILD)/detours_$$((pass + 1)).tsv; \
	  excess=$$(tail -1 $(ECO_BUILD)/detours.log | sed 's/.* by \([0-9]*\) um.*/\1/'); \
	  shorts=$$(cat $(ECO_BUILD)/route_first_drc.rpt $(ECO_BUILD)/route_drc.rpt | grep -c "violation type"); \
	  echo "eco: pass $$pass leaves $$shorts routing violations" | tee -a $(ECO_BUILD)/detours.log; \
	  excess=$$((excess + 10000 * shorts)); \
	  if [ -z "$$least" ] || [ $$excess -le $$least ]; then least=$$excess; best=$$pass; fi; \
	  [ $$status -eq 0 ] && [ $$shorts -eq 0 ] && break; \
	  cmp -s $(ECO_BUILD)/spares_used.tsv $(ECO_BUILD)/spares_chosen.tsv && break; \
	  cp $(ECO_BUILD)/spares_used.tsv $(ECO_BUILD)/spares_chosen.tsv; \
	done; \
	if [ $$best -ne $$last ]; then \
	  pass=$$best; echo "eco: pass $$best made again, with the least excess" | tee -a $(ECO_BUILD)/detours.log; \
	  $(ECO_PASS) || exit 1; \
	fi
	@grep "over\|pass" $(ECO_BUILD)/detours.log
	mv $@.new $@

# final database and checks
$(ECO_STAMPS)/eco_final: $(ECO_BUILD)/final.def eco/final.tcl eco/spare_check.tcl FORCE
	$(write_stamp)

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/eco_final
	$(ECO_LAYOUT) -log $(ECO_BUILD)/final.log eco/final.tcl

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	cp $(ECO_BUILD)/patched.v $@

$(ECO_STAMPS)/eco_gds: $(ECO_BUILD)/final.def flow/gds.py FORCE
	$(write_stamp)

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/eco_gds
	python3 flow/gds.py --def $(ECO_BUILD)/final.def --tech $(TECH_LYT) --lef $(TECH_LEF) $(SC_LEF) $(ECO_MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --top $(TOP) --output $@

# timing through the patch on the extracted wires
eco-timing: $(ECO_BUILD)/final.odb
	$(ECO_LAYOUT) -log $(ECO_BUILD)/timing.log eco/timing.tcl

# spare cells against the base
eco-spares: $(ECO_BUILD)/final.odb
	$(ECO_LAYOUT) -log $(ECO_BUILD)/spares.log eco/spares.tcl

# The check must stop on a copy with one more spare connected, a patch spare moved and one resized.
eco-spares-bad: $(ECO_BUILD)/final.odb
	ECO_SPARES_BAD=1 $(ECO_LAYOUT) -log $(ECO_BUILD)/spares_bad.log eco/spares.tcl

# wiring against the base, layer by layer
ECO_LAYERS = python3 eco/layers.py --base $(BASE_DIR)/final.def --nets $(ECO_BUILD)/eco_nets.txt --lef $(TECH_LEF)

eco-layers: $(ECO_BUILD)/final.def
	$(ECO_LAYERS) --revision $(ECO_BUILD)/final.def --report $(ECO_BUILD)/layers.txt

# The comparison must fail on a copy whose first routed met1 path of the nets is moved to met4.
eco-layers-bad: $(ECO_BUILD)/final.def
	awk '/^NETS/ { nets = 1 } nets && !done && sub(/\+ ROUTED met1 /, "+ ROUTED met4 ") { done = 1 } { print }' \
	  $(ECO_BUILD)/final.def > $(ECO_BUILD)/layers_bad.def
	@if $(ECO_LAYERS) --revision $(ECO_BUILD)/layers_bad.def --report $(ECO_BUILD)/layers_bad.txt; then \
	  echo "eco-layers-bad: the comparison passed a bad DEF"; exit 1; fi
	@grep -q "^fault: met4" $(ECO_BUILD)/layers_bad.txt || (echo "eco-layers-bad: no met4 fault reported"; exit 1)
	@grep -q "changed and is no patch net" $(ECO_BUILD)/layers_bad.txt || (echo "eco-layers-bad: no net fault reported"; exit 1)
	@echo "eco-layers-bad: the comparison stopped on the bad DEF, as it must"

# patch nets joined to all their pins
ECO_OPENS = python3 eco/opens.py --nets $(ECO_BUILD)/eco_nets.txt --lef $(TECH_LEF) $(SC_LEF)

eco-opens: $(ECO_BUILD)/final.def
	$(ECO_OPENS) --def $(ECO_BUILD)/final.def > $(ECO_BUILD)/opens.txt || (cat $(ECO_BUILD)/opens.txt; false)
	@tail -1 $(ECO_BUILD)/opens.txt

# The check must fail on a copy that lacks the vias of the first new patch net.
eco-opens-bad: $(ECO_BUILD)/final.def
	awk '/^NETS/ { nets = 1 } nets && /^    - eco_/ && !seen { net = 1; seen = 1 } \
	  net && /_PR ;?$$/ { if (/;$$/) { print "      ;"; net = 0 } next } net && /;$$/ { net = 0 } { print }' \
	  $(ECO_BUILD)/final.def > $(ECO_BUILD)/opens_bad.def
	@if $(ECO_OPENS) --def $(ECO_BUILD)/opens_bad.def > $(ECO_BUILD)/opens_bad.txt; then \
	  echo "eco-opens-bad: the check passed a bad DEF"; exit 1; fi
	@grep -q "is not reached\|falls into" $(ECO_BUILD)/opens_bad.txt || (echo "eco-opens-bad: no open reported"; exit 1)
	@grep "is not reached\|falls into" $(ECO_BUILD)/opens_bad.txt | head -3
	@echo "eco-opens-bad: the check stopped on the bad DEF, as it must"

# masks that change against release 1.2: the revision's GDS against the base's, layer by layer
# The comparison is the base-equality step's; here it must find exactly the six layers of the patch.
ECO_MASKS := 67/44 68/20 68/44 69/20 69/44 70/20

eco-masks: $(ECO_BUILD)/final.gds $(BASE_DIR)/final.gds eco/base_check.py
	python3 eco/base_check.py --def $(ECO_BUILD)/final.def --gds $(ECO_BUILD)/final.gds \
	  --reference eco/base_reference.txt --reference-gds $(BASE_DIR)/final.gds --threads $(THREADS) \
	  > $(ECO_BUILD)/masks.txt; test $$? -eq 1
	@grep "FAIL: layer" $(ECO_BUILD)/masks.txt | sed 's/.*layer \([0-9/]*\) differs.*/\1/' | sort > $(ECO_BUILD)/masks_changed.txt
	@echo $(ECO_MASKS) | tr ' ' '\n' | sort | diff - $(ECO_BUILD)/masks_changed.txt \
	  || (echo "eco-masks: the changed layers are not the patch's six"; false)
	@echo "eco-masks: only mcon, met1, via, met2, via2 and met3 differ from release 1.2 ($$(grep -c 'layer .*: 0 differences' $(ECO_BUILD)/masks.txt) layers equal)"
