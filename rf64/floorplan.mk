# Floorplan check of the one-register-file derivative on its bad inputs

RF64_FLOORPLAN_CASES := tests/cases/floorplan_rf64_bad
RF64_FLOORPLAN_WORK  := $(RF64_WORK)/floorplan_bad

.PHONY: rf64-floorplan-bad

# Run the check on a die one row taller than 2:1 and on a bank queue of the
# 32 x 46 master, under the derivative's settings, and expect each failure
rf64-floorplan-bad:
	@mkdir -p $(RF64_FLOORPLAN_WORK)
	@echo "bad input: a die one row taller than 2:1 under the one-register-file derivative's settings"
	! python3 scripts/check_floorplan.py --def $(RF64_FLOORPLAN_CASES)/tall_die.def --config $(RF64_SETTINGS_FILE) \
	  --chains $(RF64_FLOORPLAN_CASES)/chains.csv > $(RF64_FLOORPLAN_WORK)/tall_die.log
	grep -qF "FAIL  die 209.520 x 105.030 um is 2:1 with the long edges north and south" $(RF64_FLOORPLAN_WORK)/tall_die.log
	grep -qF "pass  every macro is fakeregfile_64x64 (14)" $(RF64_FLOORPLAN_WORK)/tall_die.log
	@echo "bad input: a 32 x 46 register file in a bank queue under the one-register-file derivative's settings"
	! python3 scripts/check_floorplan.py --def $(RF64_FLOORPLAN_CASES)/bank_32x46.def --config $(RF64_SETTINGS_FILE) \
	  --chains $(RF64_FLOORPLAN_CASES)/chains.csv > $(RF64_FLOORPLAN_WORK)/bank_32x46.log
	grep -qF "FAIL  every macro is fakeregfile_64x64 (1 off: g_bank[3].u_bank_rf.u_macro is fakeregfile_32x46)" \
	  $(RF64_FLOORPLAN_WORK)/bank_32x46.log
	@echo "rf64-floorplan-bad: the floorplan check failed on both bad inputs"
