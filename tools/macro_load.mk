# ==============================================================================
# macro_load.mk : load check of the single-port SRAMs' read data
# ==============================================================================
# Included after tools.mk, which sets PNR_TOOL and the rule of the extracted
# parasitics.

MACRO_LOAD_REPORTS := $(REVISION_BUILD)/reports/macro_load

.PHONY: check_macro_load

# One session a corner, and both corners run before the verdict. A session
# passes only on exit 0 with its summary line.
check_macro_load: $(REVISION_BUILD)/final_slow.spef
	@mkdir -p $(MACRO_LOAD_REPORTS)
	@failed=0; \
	for corner in slow fast; do \
	    log=$(MACRO_LOAD_REPORTS)/$$corner.log; \
	    FLOW_BUILD=$(REVISION_BUILD) CHECK_CORNER=$$corner \
	        timeout 600 $(PNR_TOOL) -exit scripts/check_macro_load.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL|NOTE|ERROR) |^check_macro_load:|Error" $$log || tail -5 $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_macro_load: .* within their limits" $$log; then \
	        echo "check_macro_load: no pass at the $$corner corner, exit $$status"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
