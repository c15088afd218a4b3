SURVIVORS_DIR ?= $(CURDIR)/build/formal/survivors
export SURVIVORS_SRC := $(SURVIVORS_DIR)/src

.PHONY: survivors survivors-lead survivors-scheduler survivors-link
survivors: survivors-link survivors-scheduler survivors-lead

# MUTANT COPIES
# Each copy is renamed and carries one change. The count of changed lines stops the build if a pattern no longer matches.
$(SURVIVORS_SRC)/cmb_scheduler_mutant.sv: rtl/cmb_scheduler.sv
	mkdir -p $(SURVIVORS_SRC)
	sed -e 's/^module cmb_scheduler (/module cmb_scheduler_mutant (/' \
	    -e "s/{1'b0, ptr\[t\]} + 6'd3/{1'b0, ptr[t] ^ 5'(s == 3 \&\& t == 1)} + 6'd3/" $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

$(SURVIVORS_SRC)/cmb_sync_mutant.sv: rtl/cmb_sync.sv
	mkdir -p $(SURVIVORS_SRC)
	sed -e 's/^module cmb_sync #(/module cmb_sync_mutant #(/' \
	    -e 's/^  logic \[WIDTH-1:0\] meta;/&\n  logic [WIDTH-1:0] out_flop;\n\n  assign out_sync = ~out_flop;/' \
	    -e 's/out_sync <= /out_flop <= /' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 6
	mv $@.tmp $@

$(SURVIVORS_SRC)/cmb_cdc_handshake_mutant.sv: rtl/cmb_cdc_handshake.sv
	mkdir -p $(SURVIVORS_SRC)
	sed -e 's/^module cmb_cdc_handshake #(/module cmb_cdc_handshake_mutant #(/' \
	    -e 's/^  cmb_sync #(/  cmb_sync_mutant #(/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

$(SURVIVORS_SRC)/cmb_link_unit_mutant.sv: formal/survivors/cmb_link_unit.sv
	mkdir -p $(SURVIVORS_SRC)
	sed -e 's/^module cmb_link_unit (/module cmb_link_unit_mutant (/' \
	    -e 's/^  cmb_cdc_handshake #(.WIDTH(32)) u_answer_cdc (/  cmb_cdc_handshake_mutant #(.WIDTH(32)) u_answer_cdc (/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# PROOFS
# Only a PASS counts. Sby exits non-zero on a counterexample, an error or an unknown result, and the status line is checked as well.
survivors-lead:
	cd formal/survivors && sby -f -d $(SURVIVORS_DIR)/lead cmb_scheduler_lead.sby
	grep -qx 'PASS.*' $(SURVIVORS_DIR)/lead/status

# The scheduler miter assumes the lead bound, so it counts only together with survivors-lead.
survivors-scheduler: $(SURVIVORS_SRC)/cmb_scheduler_mutant.sv
	cd formal/survivors && sby -f -d $(SURVIVORS_DIR)/scheduler cmb_scheduler_miter.sby
	grep -qx 'PASS.*' $(SURVIVORS_DIR)/scheduler/status

survivors-link: $(SURVIVORS_SRC)/cmb_sync_mutant.sv $(SURVIVORS_SRC)/cmb_cdc_handshake_mutant.sv $(SURVIVORS_SRC)/cmb_link_unit_mutant.sv
	cd formal/survivors && sby -f -d $(SURVIVORS_DIR)/link cmb_link_miter.sby
	grep -qx 'PASS.*' $(SURVIVORS_DIR)/link/status
