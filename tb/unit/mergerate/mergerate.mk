# Merge release rate test

MERGERATE_SIM := $(BUILD)/mergerate
MERGERATE_TB  := tb/unit/mergerate/tb_merge_rate.sv

.PHONY: test-mergerate

TEST_TARGETS += test-mergerate

# The second run scales every required rate by 1.2, which no merge can meet,
# so the check is seen to fail.
test-mergerate: $(MERGERATE_SIM)/Vtb_merge_rate
	@echo "test-mergerate: log in $(MERGERATE_SIM)/test.log"
	@timeout 600 $(MERGERATE_SIM)/Vtb_merge_rate > $(MERGERATE_SIM)/test.log 2>&1; status=$$?; \
	grep -E "^(merge rate|  |[0-9]+ passed)" $(MERGERATE_SIM)/test.log; \
	test $$status -eq 0 && grep -qx "[1-9][0-9]* passed, 0 failed" $(MERGERATE_SIM)/test.log
	@timeout 600 $(MERGERATE_SIM)/Vtb_merge_rate +required_scale=1.2 > $(MERGERATE_SIM)/scaled.log 2>&1; \
	if grep -qx "[0-9]* passed, [1-9][0-9]* failed" $(MERGERATE_SIM)/scaled.log; then \
	  echo "test-mergerate: rates scaled by 1.2 fail as they must ($$(grep -E "^[0-9]+ passed" $(MERGERATE_SIM)/scaled.log))"; \
	else echo "test-mergerate: rates scaled by 1.2 did not fail"; exit 1; fi

$(MERGERATE_SIM)/Vtb_merge_rate: $(MERGE_RTL) $(MERGE_COMMON) $(MERGERATE_TB) tb/unit/mergerate/mergerate.mk
	mkdir -p $(MERGERATE_SIM)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  -y rtl/common --top-module tb_merge_rate -Mdir $(MERGERATE_SIM) -o Vtb_merge_rate \
	  $(MERGE_RTL) $(MERGERATE_TB) > $(MERGERATE_SIM)/build.log 2>&1 \
	  || { tail -30 $(MERGERATE_SIM)/build.log; echo "test-mergerate: build failed"; exit 1; }
