# Release 1.1: functional ECO on release 1.0's routed database
ECO_BUILD := build/hje_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(filter-out $(if $(wildcard eco/tb.patch),,eco/tb.patch),eco/rtl.patch eco/tb.patch)
ECO_RTL_FILES = $(ECO_SRC)/rtl/hje_pkg.sv $(filter-out $(ECO_SRC)/rtl/hje_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# the same digest rule as the release stages, kept in the ECO's build folder
define eco_stage
@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
@digest=$$( { sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } | sha256sum | cut -c1-64 ); \
if [ -e $@ ] && [ "$$digest" = "$$(cat $(ECO_BUILD)/$(1).sha256 2>/dev/null)" ]; then \
  echo "$(1): unchanged"; \
else \
  rm -f $(ECO_BUILD)/$(1).sha256; start=$$(date +%s); echo "$(1): running, log in $(ECO_LOGS)/$(1).log"; \
  if $(4) > $(ECO_LOGS)/$(1).log 2>&1; then \
    echo "$$digest" > $(ECO_BUILD)/$(1).sha256; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -n 30 $(ECO_LOGS)/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s"; rm -f $@; exit 1; \
  fi; \
fi
endef

.PHONY: eco-source eco-synth

# patched copies of the release's rtl and testbench
eco-source:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	@find $(ECO_SRC).new -name '*.orig' -delete
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && echo "eco-source: patched copies in $(ECO_SRC)"; fi

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: FORCE
	$(call eco_stage,eco_1_synth,$(ECO_RTL_FILES) flow/1_synth.tcl,$(filter-out RTL_FILES,$(synth_settings)) ECO_RTL_FILES,BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' yosys -c flow/1_synth.tcl)
