# revision 1.1: the clamp count, a functional ECO on the release 1.0 database
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_RUN = FLOW_DIR=$(ECO_DIR) DESIGN_FILES="$(ECO_DESIGN_FILES)"

.PHONY: eco1-src eco1-synth

# patched copies of the frozen sources
eco1-src: $(ECO_DIR)/src.sum

$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if [ -d $(ECO_SRC) ] && cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "eco1 sources patched"; fi

$(ECO_DIR)/synth.v: $(ECO_DIR)/src.sum flow/synth.tcl flow/abc.script flow/config.tcl
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_RUN) $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }

eco1-synth: $(ECO_DIR)/synth.v
