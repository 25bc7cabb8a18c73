# N1 own checks

# Every own check of N0, with N0's settings and spare rule, on N1's final
# databases, and the quad's pin check. Their rows in signoff/pending start
# with n1_.
OWN_CHECKS_N1 := $(OWN_CHECKS_N0) pins-held gate-sim
N1_NEW_PINS   := $(foreach bit,0 1 2 3 4 5,t2q_skip_threshold[$(bit)])
PINS_HELD_DEF ?= $(N0_BUILD)/$(QUAD)/final.def
N1_OWN_OUT    := $(BUILD)/own-checks-n1

# N1's top has no global route stage, so the strip check routes its final
# database again, which holds N0's placement and the ECO's cells.
.PHONY: own-checks-n1 own-pins-held
own-checks-n1: n1-source
	@echo "own checks of N1"
	@mkdir -p $(N1_OWN_OUT)/strip/final
	ln -sfn $(abspath $(N1_BUILD)/$(TOP)/final.odb) $(N1_OWN_OUT)/strip/final/grt.odb
	$(MAKE) --no-print-directory own-checks BUILD=$(N1_BUILD) STEPPING=n0 OWN_OUT=$(N1_OWN_OUT) \
	    OWN_CHECKS="$(OWN_CHECKS_N1)" FOUR_STATE_RTL=$(N1_SOURCE)/rtl OWN_KEY_PREFIX=n1_ SPARE_ARGS=--any-flop-taken \
	    PINS_HELD_DEF=$(PINS_HELD_DEF) STRIP_STAGE_DIR=$(N1_OWN_OUT)/strip/final

# Hold every pin of N0's final quad in N1's quad, where only the threshold's
# six pins may be new
PINS_NEW ?= $(N1_NEW_PINS)

own-pins-held:
	python3 -B scripts/check_pins_held.py --held $(PINS_HELD_DEF) --def $(QUAD_DIR)/final.def \
	    $(foreach pin,$(PINS_NEW),--new '$(pin)')

# Gate-level simulation of N1's top in the simulator. Sign-off's own gate
# simulation drops one cell's update in the config run of both top netlists
# (signoff/pending), so this check runs that run on both netlists from four
# states, from all ones and from three random starts, with the quads as their
# RTL and the cells modelled from their Liberty. A copy of the synthesized
# netlist with that cell's output held at 0, as sign-off's simulation
# computes it, must fail (gate-sim-planted).
GATE_SIM_RUNS   ?= +test=config
GATE_SIM_STARTS ?= x ones 1 2 3
GATE_SIM_DESIGN ?= designs/$(TOP)_n1.json
gate_sim = SIM=$(SIM) NETLIST=$(1) DESIGN=$(GATE_SIM_DESIGN) RUNS="$(GATE_SIM_RUNS)" STARTS="$(2)" \
           CELLS=$(OWN_OUT)/scan/cells.v OUT_DIR=$(3) tools/gate_sim.sh

.PHONY: own-gate-sim gate-sim-n1-synth gate-sim-planted
own-gate-sim: $(OWN_OUT)/scan/cells.v
	@status=0; for netlist in synth final; do \
	    $(call gate_sim,$(BUILD)/$(TOP)/$$netlist.v,$(GATE_SIM_STARTS),$(OWN_OUT)/gate-sim/$$netlist) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "gate sim PASS"; else echo "gate sim FAIL"; fi; exit $$status

gate-sim-n1-synth: $(OWN_OUT)/scan/cells.v
	@$(call gate_sim,$(N1_BUILD)/$(TOP)/synth.v,x 1,$(N1_OWN_OUT)/gate-sim/synth)

gate-sim-planted: $(OWN_OUT)/scan/cells.v
	@mkdir -p $(N1_OWN_OUT)/gate-sim-planted
	python3 -B scripts/plant_cut.py --netlist $(N1_BUILD)/$(TOP)/synth.v --out $(N1_OWN_OUT)/gate-sim-planted/synth.v \
	    --reads 'cfg_in_data[30]' --reads 'cfg_in_data[31]'
	@if $(call gate_sim,$(N1_OWN_OUT)/gate-sim-planted/synth.v,x,$(N1_OWN_OUT)/gate-sim-planted); then \
	    echo "gate-sim-planted: FAIL, the planted netlist passed"; exit 1; \
	else \
	    echo "gate-sim-planted: PASS, the planted netlist failed"; \
	fi
