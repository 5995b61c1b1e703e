# lfu checks of our own on the final layout, beside the sign-off command

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PNR_DIR ?= build/lfu/pnr
PNR_FINAL_DIR ?= build/lfu/final

FINAL_ODB = $(PNR_FINAL_DIR)/6_final.odb
FINAL_GDS = $(PNR_FINAL_DIR)/6_final.gds
FINAL_NETLIST = $(PNR_FINAL_DIR)/6_final.v
OWN_CHECK_LOGS = build/own/checks

OWN_CHECKS = withdrawn vt_share outline xcheck scan views
OWN_CHECK_withdrawn = scripts/check_withdrawn.sh $(FINAL_NETLIST) $(FINAL_GDS)
OWN_CHECK_vt_share = scripts/check_vt_share.sh $(FINAL_ODB)
OWN_CHECK_outline = CHECK_OUTLINE_DB=$(FINAL_ODB) CHECK_OUTLINE_START_DB=$(PNR_DIR)/floorplan.odb \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_outline.tcl
OWN_CHECK_xcheck = scripts/sim_xcheck.sh
OWN_CHECK_scan = scripts/sim_scan.sh $(FINAL_NETLIST)
OWN_CHECK_views = $(MAKE) --no-print-directory views-check

.PHONY: own-checks

# Every check runs, even after a failure. A pass shows the check's last
# line, and a failure its first line that fails.
own-checks:
	@mkdir -p $(OWN_CHECK_LOGS)
	@failed=0; \
	$(foreach check,$(OWN_CHECKS), \
	  log=$(OWN_CHECK_LOGS)/$(check).log; \
	  if $(OWN_CHECK_$(check)) > $$log 2>&1; then \
	    echo "own-checks: pass $(check): $$(tail -n 1 $$log)"; \
	  else \
	    echo "own-checks: FAIL $(check): $$(grep -m 1 -E 'FAIL|ERROR' $$log || tail -n 1 $$log) ($$log)"; \
	    failed=1; \
	  fi;) \
	exit $$failed

# Hand-off views in a top of their own, one session per corner
# The check reads whatever views PNR_VIEWS_DIR holds and builds none, so
# that it can judge views made elsewhere. A missing view fails it.
VIEWS_CORNERS = slow typical fast
VIEWS_CHECK_DIR ?= build/own/views
VIEWS_TOP_SDC ?= tests/cases/views_top.sdc

.PHONY: views-check pin-tables
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_CHECK_DIR)/views_$$corner.log; \
	  rm -f $(VIEWS_CHECK_DIR)/views_$$corner.txt; \
	  VIEWS_DIR=$(PNR_VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_TOP_SDC=$(VIEWS_TOP_SDC) \
	    openroad -no_init -no_splash -exit -threads 1 -log $$log scripts/check_views.tcl > /dev/null 2>&1 || status=1; \
	  grep -h -E '^(interface|fabric|adapter|register|scan|reset|core_clk|reg_clk) |^FAIL|^views_check' $(VIEWS_CHECK_DIR)/views_$$corner.txt 2>/dev/null \
	    || echo "views_check: FAIL $$corner: no report, see $$log"; \
	done; \
	exit $$status

# Pin order tables of the integration notes
pin-tables:
	tclsh scripts/pin_tables.tcl
