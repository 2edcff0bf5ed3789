# TONE PATH MUTANTS
# The unit bench of the tone path must pass on the RTL and fail on each of
# the three mutants that signoff's draw leaves alive, because the draw
# mutates only the design top.
TONE_DIR ?= build/tone
TONE_CASES := angle_bit11 lane_phase_bit0 z_propagate_3_9
TONE_RTL := rtl/row_gen.sv rtl/cordic_cell.sv rtl/clock_gate.sv
TONE_BUILD = verilator --binary --timing -Wno-fatal -O2 --top tone_tb -Mdir $(1)/obj -o tone \
  tb/tone_tb.sv $(addprefix $(1)/,$(TONE_RTL)) tests/cases/tone_mutants/icg_model.sv > $(1)/build.log 2>&1 \
  || { tail -5 $(1)/build.log; exit 1; }

.PHONY: tone-mutants

tone-mutants:
	@rm -rf $(TONE_DIR)
	@for case in clean $(TONE_CASES); do \
	  mkdir -p $(TONE_DIR)/$$case/rtl; \
	  cp $(TONE_RTL) $(TONE_DIR)/$$case/rtl/; \
	  if [ $$case != clean ]; then \
	    patch -d $(TONE_DIR)/$$case -p1 -s < tests/cases/tone_mutants/$$case.patch || exit 1; \
	  fi; \
	done
	$(call TONE_BUILD,$(TONE_DIR)/clean)
	$(TONE_DIR)/clean/obj/tone > $(TONE_DIR)/clean/run.log
	@grep -q "^BENCH PASS" $(TONE_DIR)/clean/run.log && ! grep -q "BENCH FAIL" $(TONE_DIR)/clean/run.log \
	  || { tail -3 $(TONE_DIR)/clean/run.log; exit 1; }
	@for case in $(TONE_CASES); do \
	  $(call TONE_BUILD,$(TONE_DIR)/$$case); \
	  $(TONE_DIR)/$$case/obj/tone > $(TONE_DIR)/$$case/run.log; \
	  grep -q "BENCH FAIL" $(TONE_DIR)/$$case/run.log || { echo "tone mutant $$case not caught"; exit 1; }; \
	  echo "tone mutant $$case: $$(grep -m1 'BENCH FAIL' $(TONE_DIR)/$$case/run.log)"; \
	done
	@echo "the tone path bench passes on the RTL and fails on each of its three mutants"
