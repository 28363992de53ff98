# revision 1.1: the clamp count, a functional ECO on the release 1.0 database
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_VIEWS := $(ECO_DIR)/views
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_RUN = FLOW_DIR=$(ECO_DIR) DESIGN_FILES="$(ECO_DESIGN_FILES)"
ECO_OPENROAD = $(ECO_RUN) $(OPENROAD_RUN)

# the registers that the change adds and the outputs whose logic it changes
ECO_REGISTERS := u_gather.clamp_count*,u_regs.clamped*
ECO_OUTPUTS := ahb_hrdata*

.PHONY: eco1-picture eco1-model-check eco1-src eco1-synth eco1-removed eco1-reset-xcheck eco1 eco1-gds eco1-views eco1-check-layout eco1-check-scan eco1-scan-shift eco1-check-model eco1-lef signoff-eco1 signoff-eco1-function

eco1-src: $(ECO_DIR)/src.sum
eco1-synth: $(ECO_DIR)/synth.v
eco1: $(ECO_DIR)/final.odb
eco1-gds: $(ECO_DIR)/final.gds
eco1-views: $(ECO_VIEWS)/sealskin_ofe.lef $(CORNERS:%=$(ECO_VIEWS)/sealskin_ofe_%.lib) $(CORNERS:%=$(ECO_VIEWS)/sealskin_ofe_%_early.lib) \
  $(ECO_VIEWS)/sealskin_ofe.v $(ECO_VIEWS)/sealskin_ofe_func.sdc $(ECO_VIEWS)/sealskin_ofe_shift.sdc $(ECO_VIEWS)/sealskin_ofe_pins.txt \
  $(ECO_VIEWS)/sealskin_ofe_scan.txt

# patched copies of the frozen sources
$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if [ -d $(ECO_SRC) ] && cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "eco1 sources patched"; fi

$(ECO_DESIGN_FILES): $(ECO_DIR)/src.sum ;

# stage inputs, hashed by content as for the release stages, so that a change to the bench
# or the model alone leaves the layout as it is
$(ECO_STAMPS)/synth.sum: $(ECO_DESIGN_FILES) flow/synth.tcl flow/abc.script flow/config.tcl FORCE
$(ECO_STAMPS)/cones.sum: flow/eco1_cones.py eco/eco1.mk $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v FORCE
$(ECO_STAMPS)/route.sum: flow/eco1.tcl flow/config.tcl $(ECO_DIR)/cones.tcl $(FLOW_DIR)/final.odb FORCE
$(ECO_STAMPS)/eco_hold.sum: flow/extract.tcl flow/eco1_setup.tcl flow/eco_hold.tcl flow/config.tcl constraints/sealskin_ofe_func.sdc flow/flow_constraints.tcl $(ECO_DIR)/route.odb FORCE
$(ECO_STAMPS)/final.sum: flow/final.tcl flow/config.tcl constraints/sealskin_ofe_func.sdc $(ECO_DIR)/eco_hold.odb FORCE
$(ECO_STAMPS)/gds.sum: flow/gds.py $(ECO_DIR)/final.def FORCE
$(ECO_STAMPS)/views.sum: flow/views.tcl flow/abstract.tcl flow/config.tcl constraints/sealskin_ofe_func.sdc $(ECO_DIR)/final.odb FORCE
$(ECO_STAMPS)/shift_sdc.sum: flow/shift_sdc.tcl flow/config.tcl constraints/sealskin_ofe_shift.sdc /opt/signoff/sdc.tcl $(ECO_DIR)/final.odb FORCE
$(ECO_STAMPS)/pin_list.sum: flow/pin_list.tcl flow/config.tcl $(ECO_DIR)/south_pins.txt $(ECO_DIR)/final.odb FORCE
$(ECO_STAMPS)/scan_description.sum: flow/scan_description.tcl flow/config.tcl $(ECO_DIR)/final.odb FORCE

$(ECO_STAMPS)/%.sum:
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_DIR)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 $* inputs changed"; fi

$(ECO_DIR)/south_pins.txt: $(FLOW_DIR)/south_pins.txt
	cp $< $@

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sum
	$(ECO_RUN) $(YOSYS) -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

$(ECO_DIR)/cones.tcl: $(ECO_STAMPS)/cones.sum
	python3 flow/eco1_cones.py $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v $@ '$(ECO_REGISTERS)' '$(ECO_OUTPUTS)'

# the cones copied into the release's final database, placed, stitched and routed
$(ECO_DIR)/route.odb: $(ECO_STAMPS)/route.sum
	$(ECO_OPENROAD) flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 || { tail -20 $(ECO_LOGS)/eco1.log; exit 1; }

# flavour swaps on the new logic for setup, then hold buffers on the extracted routes with
# the release's own stage
$(ECO_DIR)/eco_hold.odb: $(ECO_STAMPS)/eco_hold.sum
	$(ECO_OPENROAD) flow/extract.tcl > $(ECO_LOGS)/extract.log 2>&1 || { tail -20 $(ECO_LOGS)/extract.log; exit 1; }
	$(ECO_OPENROAD) flow/eco1_setup.tcl > $(ECO_LOGS)/eco1_setup.log 2>&1 || { tail -20 $(ECO_LOGS)/eco1_setup.log; exit 1; }
	$(ECO_OPENROAD) flow/eco_hold.tcl > $(ECO_LOGS)/eco_hold.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_hold.log; exit 1; }

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.sdc &: $(ECO_STAMPS)/final.sum
	$(ECO_OPENROAD) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -20 $(ECO_LOGS)/final.log; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds.sum
	FLOW_DIR=$(ECO_DIR) $(KLAYOUT) -zz -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# hand-off views of revision 1.1, one session per corner as for the release
$(ECO_VIEWS)/sealskin_ofe_%.lib: $(ECO_STAMPS)/views.sum
	@mkdir -p $(@D)
	CORNER=$* $(ECO_OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/sealskin_ofe_%_early.lib: $(ECO_VIEWS)/sealskin_ofe_%.lib ;

$(ECO_VIEWS)/sealskin_ofe.lef: $(ECO_STAMPS)/views.sum
	@mkdir -p $(@D)
	$(ECO_OPENROAD) flow/abstract.tcl > $(ECO_LOGS)/abstract.log 2>&1 || { tail -20 $(ECO_LOGS)/abstract.log; exit 1; }

$(ECO_VIEWS)/sealskin_ofe.v: $(ECO_DIR)/final.v
	@mkdir -p $(@D)
	{ echo "// written by flow/final.tcl with write_verilog from the revision 1.1 database, copied by make eco1-views"; cat $<; } > $@

$(ECO_VIEWS)/sealskin_ofe_func.sdc: $(ECO_DIR)/final.sdc
	@mkdir -p $(@D)
	{ echo "# written by flow/final.tcl with write_sdc on the extracted revision 1.1 database, copied by make eco1-views"; cat $<; } > $@

$(ECO_VIEWS)/sealskin_ofe_shift.sdc: $(ECO_STAMPS)/shift_sdc.sum
	@mkdir -p $(@D)
	$(ECO_OPENROAD) flow/shift_sdc.tcl > $(ECO_LOGS)/shift_sdc.log 2>&1 || { tail -20 $(ECO_LOGS)/shift_sdc.log; exit 1; }

$(ECO_VIEWS)/sealskin_ofe_pins.txt: $(ECO_STAMPS)/pin_list.sum
	@mkdir -p $(@D)
	$(ECO_OPENROAD) flow/pin_list.tcl > $(ECO_LOGS)/pin_list.log 2>&1 || { tail -20 $(ECO_LOGS)/pin_list.log; exit 1; }

$(ECO_VIEWS)/sealskin_ofe_scan.txt: $(ECO_STAMPS)/scan_description.sum
	@mkdir -p $(@D)
	$(ECO_OPENROAD) flow/scan_description.tcl > $(ECO_LOGS)/scan_description.log 2>&1 || { tail -20 $(ECO_LOGS)/scan_description.log; exit 1; }

# the project's own checks on the revision 1.1 database
eco1-check-layout: $(ECO_DIR)/final.odb
	$(ECO_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(ECO_LOGS)/check_layout.log | grep -E '^(ok|FAIL|check_layout)'; exit $${PIPESTATUS[0]}

eco1-check-scan: $(ECO_DIR)/final.odb
	SCAN_DB=$(ECO_DIR)/final.odb $(ECO_OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(ECO_LOGS)/check_scan.log | grep -E '^(ok|FAIL|note|check_scan)'; exit $${PIPESTATUS[0]}

eco1-scan-shift: $(ECO_DIR)/final.v
	FLOW_DIR=$(ECO_DIR) scripts/scan_shift.sh $(ECO_DIR)/final.v

eco1-reset-xcheck: $(ECO_DIR)/synth.v
	FLOW_DIR=$(ECO_DIR) scripts/reset_xcheck.sh

eco1-check-model: eco1-views
	@rm -rf $(ECO_DIR)/check_model
	@status=0; \
	for corner in $(CORNERS); do \
	  for step in block model; do \
	    CORNER=$$corner STEP=$$step $(ECO_OPENROAD) scripts/check_model.tcl > $(ECO_LOGS)/check_model_$${corner}_$$step.log 2>&1 \
	      || { status=1; echo "FAIL $$corner $$step session, see $(ECO_LOGS)/check_model_$${corner}_$$step.log"; }; \
	  done; \
	done; \
	STEP=compare $(ECO_OPENROAD) scripts/check_model.tcl 2>&1 | tee $(ECO_LOGS)/check_model.log | grep -E '^(ok|FAIL|check_model)'; \
	compared=$${PIPESTATUS[0]}; exit $$(( status | compared ))

# the abstract of revision 1.1 must be the release's apart from its comment lines
eco1-lef: $(VIEWS)/sealskin_ofe.lef $(ECO_VIEWS)/sealskin_ofe.lef
	diff -I '^ *#' $(VIEWS)/sealskin_ofe.lef $(ECO_VIEWS)/sealskin_ofe.lef && echo "ok eco1-lef: the abstract equals the release's apart from comments"

# sign-off of revision 1.1 and its own checks
signoff-eco1: $(ECO_DIR)/final.gds eco1-views
	signoff run signoff/sealskin_ofe_eco1.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/eco1; status=$$?; \
	  $(MAKE) -k --no-print-directory eco1-removed eco1-check-layout eco1-check-scan eco1-scan-shift eco1-reset-xcheck eco1-check-model eco1-lef || status=1; exit $$status

# CI: revision 1.1's function on the patched sources
signoff-eco1-function: $(ECO_DIR)/src.sum
	signoff run signoff/sealskin_ofe_eco1.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/eco1_function

# the frozen table's exceptions are the gates that the ECO stage removed, no more and no fewer
eco1-removed: $(ECO_DIR)/route.odb
	python3 -c 'import sys, tomllib; listed = set(tomllib.load(open("signoff/sealskin_ofe_eco1.toml", "rb"))["frozen"]["except"]); \
	  removed = set(open("$(ECO_DIR)/reports/eco1_removed.txt").read().split()); \
	  print("ok eco1-removed: %d gates" % len(removed)) if listed == removed else sys.exit("FAIL eco1-removed: only listed %s, only removed %s" % (sorted(listed - removed)[:5], sorted(removed - listed)[:5]))'

# layout picture of revision 1.1 with the ECO's cells highlighted
eco1-picture: $(ECO_DIR)/final.odb
	$(ECO_OPENROAD) scripts/eco1_picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	python3 scripts/eco1_picture.py $(ECO_DIR)/reports/eco1_boxes.txt runs/eco1_layout.png

# model and cases: unit tests of the patched model, and the committed cases against its generator
eco1-model-check: $(ECO_DIR)/src.sum
	python3 $(ECO_SRC)/model/test_model.py
	rm -rf $(ECO_DIR)/cases
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_DIR)/cases > /dev/null
	diff -r tests/cases $(ECO_DIR)/cases
