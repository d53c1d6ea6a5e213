# Release 2.0, the 900 MHz grade: release 1.1's sources with the grade's RTL patch, built by
# the release's own stage rules in build/hje_900 (make GRADE=g900 TARGET, or make g900-TARGET).
G900_BUILD ?= build/hje_900
G900_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_init.patch g900/rtl.patch

.PHONY: g900-source
# patched copies of the rtl and testbench: release 1.1's patches, then the grade's
g900-source:
	@rm -rf $(G900_BUILD)/src.new && mkdir -p $(G900_BUILD)/src.new && cp -r rtl tb $(G900_BUILD)/src.new/
	@for patch in $(G900_PATCHES); do patch -s -p1 -d $(G900_BUILD)/src.new < $$patch || exit 1; done
	@find $(G900_BUILD)/src.new -name '*.orig' -delete
	@if [ -d $(G900_BUILD)/src ] && diff -r -q $(G900_BUILD)/src $(G900_BUILD)/src.new > /dev/null; then rm -rf $(G900_BUILD)/src.new; \
	  else rm -rf $(G900_BUILD)/src && mv $(G900_BUILD)/src.new $(G900_BUILD)/src && echo "g900-source: patched copies in $(G900_BUILD)/src"; fi

# any target of the release's Makefile, made for the grade from freshly patched sources
g900-%: g900-source
	$(MAKE) --no-print-directory GRADE=g900 $*

# every setup endpoint of release 1.1's final database below 0 ps at the grade's period, the
# list of paths that the grade's RTL and flow must mend
G900_ENDPOINT_DB ?= build/hje_eco/6_final.odb
.PHONY: g900-endpoints
g900-endpoints:
	@mkdir -p $(G900_BUILD)/reports $(G900_BUILD)/logs
	@test -s $(G900_ENDPOINT_DB) || { echo "FAIL $(G900_ENDPOINT_DB) is missing"; exit 1; }
	ENDPOINT_DB=$(G900_ENDPOINT_DB) ENDPOINT_SPEF=$(G900_ENDPOINT_DB:.odb=.spef) ENDPOINT_SDC=constraints/hje_900_func.sdc \
	  ENDPOINT_SLACK_PS=0 ENDPOINT_REPORT=$(G900_BUILD)/reports/endpoints_release_1_1.txt \
	  $(OPENROAD) g900/endpoints.tcl > $(G900_BUILD)/logs/endpoints.log 2>&1 || { tail -n 20 $(G900_BUILD)/logs/endpoints.log; exit 1; }
	@grep -E '^(endpoints|pair|port)' $(G900_BUILD)/logs/endpoints.log

# own checks on the grade's final database and its sources, and the grade's RTL held to
# release 1.1's at every port
.PHONY: g900-own-checks
g900-own-checks: g900-source eco-source
	@status=0; \
	$(MAKE) -C tests all DB=$(G900_BUILD)/6_final.odb OUT=build/tests-900 DESIGN_JSON=g900/design.json || status=1; \
	$(MAKE) -C tests grade-equal grade-equal-bad OUT=build/tests-900 || status=1; \
	exit $$status
