# Hand-off views of the final layout and their read-back checks

# The views are of release 1.1, the change 1 layout
VIEWS_BUILD ?= $(CHANGE1)
VIEWS = $(VIEWS_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

.PHONY: views

# Each session's output goes to a log, and only its own lines are shown
views:
	@test -f $(VIEWS_BUILD)/6_final.odb || { echo "views: $(VIEWS_BUILD)/6_final.odb is missing, build it with make change1" >&2; exit 1; }
	@test -f $(VIEWS_BUILD)/6_final.gds || { echo "views: $(VIEWS_BUILD)/6_final.gds is missing, build it with make change1" >&2; exit 1; }
	rm -rf $(VIEWS)
	rm -f $(VIEWS_BUILD)/reports/views_* $(VIEWS_BUILD)/reports/check_views_*
	mkdir -p $(VIEWS) $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/reports
	cp $(VIEWS_BUILD)/6_final.gds $(VIEWS)/sfe.gds
	@session() { \
	    name=$$1; shift; log=$(VIEWS_BUILD)/logs/views_$$name.log; start=$$(date +%s); \
	    echo "views: $$name, log in $$log"; \
	    if ! env SFE_BUILD=$(VIEWS_BUILD) "$$@" > $$log 2>&1; then tail -n 20 $$log; echo "views: $$name FAILED, see $$log"; exit 1; fi; \
	    grep '^views:' $$log; echo "views: $$name done in $$(( $$(date +%s) - start )) s"; \
	}; \
	session layout $(OPENROAD) flow/views.tcl; \
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        session sdc_$${mode}_$$corner env VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(OPENROAD) flow/views_sdc.tcl; \
	    done; \
	    session model_$$corner env VIEWS_CORNER=$$corner $(OPENROAD) flow/views_model.tcl; \
	done
	SFE_BUILD=$(VIEWS_BUILD) THREADS=$(THREADS) VIEWS_CORNERS="$(VIEW_CORNERS)" VIEWS_MODES="$(VIEW_MODES)" scripts/check_views.sh
