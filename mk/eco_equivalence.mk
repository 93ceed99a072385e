# Equivalence of the 1.1 ECO partition's layout with the patched RTL

# The same job as CI's equivalence of 1.0, on the ECO's final netlist without its scan outputs, with the
# patched synthesis's stages as hints. Sign-off proves the layout equal to the ECO netlist, and this job
# proves it equal to the patched RTL itself.
ECO_EQ_DIR = $(ECO_DIR)/equivalence

.PHONY: eco-equivalence eco-equivalence-job

eco-equivalence: eco
	@mkdir -p $(ECO_EQ_DIR)
	@ln -sfn $(abspath $(ECO_LANE)/final.odb) $(ECO_EQ_DIR)/final.odb
	@rm -rf $(ECO_EQ_DIR)/stages && cp -r $(ECO_LANE)/stages $(ECO_EQ_DIR)/stages
	@echo "netlist: ECO brubru_lane final"
	@STAGE=final $(call level_env,brubru_lane) BUILD_DIR=$(ECO_EQ_DIR) $(call run_pnr,flow/write_netlist.tcl,$(ECO_EQ_DIR)/netlist.log)
	@echo "equivalence: ECO brubru_lane against the patched RTL"
	$(MAKE) --no-print-directory eco-equivalence-job RTL_FILES='$(ECO_RTL_FILES)'

eco-equivalence-job:
	$(call check_equivalence,brubru_lane,$(ECO_EQ_DIR),final_noscan.v,$(BOXES_brubru_lane),core_clk rx_clk tx_clk)
