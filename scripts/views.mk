# Hand-off views checks and port slack

.PHONY: port-slack-view

SIGNOFF_RUN ?= $(SIGNOFF_OUT)
SIGNOFF_PARASITICS = $(SIGNOFF_RUN)/parasitics/SS.spef
SIGNOFF_TIMING = $(SIGNOFF_RUN)/timing/func/SS/sta.tsv

# A sign-off run has judged this layout when its report holds the DEF's hash
signoff_judged = [ -f $(SIGNOFF_PARASITICS) ] && [ -f $(SIGNOFF_TIMING) ] && \
	grep -qs "$$(sha256sum < $(BUILD)/final.def | cut -c1-64)" $(SIGNOFF_RUN)/report.json

# Port-slack table
# The routed database is timed on the sign-off run's own parasitics once that
# run has judged this layout, and on the router's until then. The table's
# first line names the files that it read.
$(VIEW_STAMPS)/port_slack.stamp: $(BUILD)/final.odb FORCE
	@if $(signoff_judged); then timing="$(SIGNOFF_PARASITICS) $(SIGNOFF_TIMING)"; else timing=$(BUILD)/final.spef; fi; \
	$(call stamp,$@,scripts/port_slack.tcl flow/settings.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
		$(FUNC_SDC) $(BUILD)/final.odb $$timing)

$(VIEWS)/$(TOP)_port_slack.txt: $(VIEW_STAMPS)/port_slack.stamp
	@mkdir -p $(VIEWS)
	@if $(signoff_judged); then set -- SLACK_SPEF=$(SIGNOFF_PARASITICS) SLACK_SIGNOFF=$(SIGNOFF_TIMING); \
	else set -- SLACK_SPEF=$(BUILD)/final.spef; fi; \
	$(MAKE) --no-print-directory port-slack SLACK_DB=$(BUILD)/final.odb SLACK_TABLE=$@ "$$@"

port-slack-view: $(VIEWS)/$(TOP)_port_slack.txt
