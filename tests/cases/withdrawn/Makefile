# ----------------------------------------------------------------------------
# Makefile : self-test of the withdrawn-shape check
# ----------------------------------------------------------------------------
CHECK := python3 ../../../scripts/check_withdrawn.py
BAD   := bad_netlist.v bad_views.list bad_floorplan.tcl bad_floorplan.def
GOOD  := good_netlist.v good_views.list
OUT   := $(or $(BUILD),../../../build/constraints/withdrawn)

.PHONY: test
test:
	@mkdir -p $(OUT)
# Each planted file must fail, naming its own line
	@set -e; for file in $(BAD); do \
	  if $(CHECK) $$file > $(OUT)/$$file.log; then \
	    echo "withdrawn self-test: $$file passed, but it names the withdrawn shape"; exit 1; fi; \
	  grep -q "^$$file:[0-9]*: names the withdrawn" $(OUT)/$$file.log || { \
	    echo "withdrawn self-test: no file and line for $$file"; cat $(OUT)/$$file.log; exit 1; }; \
	done
# A clean file among bad ones must not hide them
	@if $(CHECK) $(GOOD) bad_netlist.v > $(OUT)/mixed.log; then \
	  echo "withdrawn self-test: a mixed list passed"; exit 1; fi
# A missing file and an empty argument list must fail
	@if $(CHECK) $(GOOD) missing_netlist.v > $(OUT)/missing.log; then \
	  echo "withdrawn self-test: a missing file passed"; exit 1; fi
	@if $(CHECK) > $(OUT)/empty.log 2>&1; then \
	  echo "withdrawn self-test: no file passed"; exit 1; fi
# Clean files pass
	@$(CHECK) $(GOOD) > $(OUT)/good.log
	@echo "withdrawn self-test: PASS"
