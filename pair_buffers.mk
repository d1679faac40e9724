# ---------------------------------------------------------------------------
# pair_buffers.mk : copy port buffers behind the pair's ports
# ---------------------------------------------------------------------------
# The sign-off of the pair sees each pair port meet a copy pin, because the
# copy's own port buffers lie inside the hardened copy. This check finds
# them in the copy's (revision C with ECO 3) netlist and holds the pair's ports and seam nets to
# one copy pin each, so that no logic sits between a port and its buffer.
PAIR_BUFFER_DIR         = $(PAIR_DIR)/checks/buffers
PAIR_BUFFER_CASES       = $(PAIR_BUFFER_DIR)/cases
PAIR_BUFFER_COPY        = $(PAIR_COPY_PNR)/final.v
PAIR_BUFFER_PAIR        = $(PAIR_PNR_DIR)/final.v
PAIR_BUFFER_COPY_REPORT = $(PAIR_COPY_REPORT)

.PHONY: pair-port-buffers test-pair-port-buffers

# $(call pair_buffers,COPY_NETLIST,PAIR_NETLIST)
pair_buffers = $(PYTHON) scripts/pair_port_buffers.py --copy-netlist $(1) --pair-netlist $(2) \
    --copy-report $(PAIR_BUFFER_COPY_REPORT)

pair-port-buffers: scripts/pair_port_buffers.py
	@mkdir -p $(PAIR_BUFFER_DIR)
	@$(call pair_buffers,$(PAIR_BUFFER_COPY),$(PAIR_BUFFER_PAIR)) | tee $(PAIR_BUFFER_DIR)/check.log

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# The copy case bypasses one input's buffer and drives one output from an
# AND gate. The pair case moves the south copy's dec_valid onto n_dec_valid
# and crosses the seams of scan chains 0 and 1. Each must be refused for
# exactly the faults that the generator lists, and a missing netlist must
# be refused too.

# $(call pair_buffer_case,CASE,COPY_NETLIST,PAIR_NETLIST)
pair_buffer_case = log=$(PAIR_BUFFER_CASES)/$(1).log; \
    $(call pair_buffers,$(2),$(3)) > $$log; status=$$?; cat $$log; \
    sed -n 's/^FAIL \([a-z]* [^:]*\):.*/\1/p' $$log | LC_ALL=C sort > $(PAIR_BUFFER_CASES)/$(1).found; \
    if ! cmp -s $(PAIR_BUFFER_CASES)/$(1).found $(PAIR_BUFFER_CASES)/$(1).faults; then \
        echo "test-pair-port-buffers ($(1)): refused for other faults than those planted"; \
        diff $(PAIR_BUFFER_CASES)/$(1).faults $(PAIR_BUFFER_CASES)/$(1).found; exit 1; \
    fi; \
    $(call refused,test-pair-port-buffers ($(1)),$$log,$$status,$$(cat $(PAIR_BUFFER_CASES)/$(1).verdict))

test-pair-port-buffers: scripts/pair_port_buffers.py tests/gen_pair_buffer_case.py
	@rm -rf $(PAIR_BUFFER_CASES) && mkdir -p $(PAIR_BUFFER_CASES)
	@$(PYTHON) tests/gen_pair_buffer_case.py --copy-netlist $(PAIR_BUFFER_COPY) --pair-netlist $(PAIR_BUFFER_PAIR) \
	    --input 'adc_a_data[5]' --output 'out_a_data[3]' --merge dec_valid --cross 0,1 --out $(PAIR_BUFFER_CASES)
	@$(call pair_buffer_case,copy,$(PAIR_BUFFER_CASES)/copy.v,$(PAIR_BUFFER_PAIR))
	@$(call pair_buffer_case,pair,$(PAIR_BUFFER_COPY),$(PAIR_BUFFER_CASES)/pair.v)
	@log=$(PAIR_BUFFER_CASES)/missing.log; \
	$(call pair_buffers,$(PAIR_BUFFER_COPY),$(PAIR_BUFFER_CASES)/absent.v) > $$log; status=$$?; cat $$log; \
	$(call refused,test-pair-port-buffers (missing),$$log,$$status,PAIR BUFFERS FAIL cannot read $(PAIR_BUFFER_CASES)/absent.v: No such file or directory)
