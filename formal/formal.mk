# PROOF
# The mutant copy is the RTL with '~dst_outstanding' stuck at 1. The short_clear task is
# expected to fail, which shows that the proof rests on the clear's synchronizer.
FORMAL_DIR := build/formal

.PHONY: formal

$(FORMAL_DIR)/cdc_handshake_mutant.v: rtl/cdc_handshake.v
	@mkdir -p $(@D)
	sed -e 's/^module cdc_handshake /module cdc_handshake_mutant /' \
	  -e 's/~dst_owner & ~dst_outstanding & ~dst_clear_seen/~dst_owner \& ~dst_clear_seen/' $< > $@
	@grep -q '^module cdc_handshake_mutant ' $@ && ! grep -q '~dst_outstanding & ~dst_clear_seen' $@ || \
	  { echo "formal: the guard term was not found in $<" >&2; rm -f $@; exit 1; }

formal: $(FORMAL_DIR)/cdc_handshake_mutant.v formal/cdc_handshake.sby formal/cdc_handshake_miter.sv
	cd formal && sby -f --prefix ../$(FORMAL_DIR)/cdc_handshake cdc_handshake.sby
