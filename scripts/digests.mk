# =============================================================================
# digests.mk : synthesized netlists against release 1.7
# =============================================================================

# Revision 3 adds spare cells to revision 2's layout and has no synthesis of
# its own, so the netlists of revisions 1, 2 and 4 and of the compact
# derivative stand for the five configurations of release 1.7. The records of
# releases 1.3 and 1.4 stay beside it for their own RTL.
DIGEST_RECORD := tests/cases/release_1.7_digests.txt
DIGEST_TEST   := build/tests/digests

.PHONY: netlist-digests netlist-digests-broken

netlist-digests: scripts/netlist_digests.py $(DIGEST_RECORD)
	python3 scripts/netlist_digests.py check $(DIGEST_RECORD)

# The comparison must refuse a copy of the build with one cell name changed
# in the chip's netlist and one in the derivative's, and name both
netlist-digests-broken: scripts/netlist_digests.py $(DIGEST_RECORD)
	@rm -rf $(DIGEST_TEST)
	@for netlist in $$(awk '!/^#/ { print $$2 }' $(DIGEST_RECORD)); do \
	  mkdir -p $(DIGEST_TEST)/$$(dirname $$netlist); cp $$netlist $(DIGEST_TEST)/$$netlist || exit 1; \
	done
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(DIGEST_TEST)/build/angelica_seq/1_synth.v \
	  $(DIGEST_TEST)/build/angelica_seq_compact/1_synth.v
	@python3 scripts/netlist_digests.py check $(DIGEST_RECORD) --root $(DIGEST_TEST) > $(DIGEST_TEST)/check.log; \
	status=$$?; cat $(DIGEST_TEST)/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the digest comparison passed the changed netlists"; exit 1; fi; \
	for netlist in build/angelica_seq/1_synth.v build/angelica_seq_compact/1_synth.v; do \
	  grep -q "^FAIL $$netlist differs" $(DIGEST_TEST)/check.log || \
	    { echo "FAIL the digest comparison did not name $$netlist"; exit 1; }; \
	done; \
	echo "PASS the digest comparison refused the changed netlists of the chip and the derivative"
