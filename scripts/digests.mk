# =============================================================================
# digests.mk : synthesized netlists of revisions 1 to 4 against release 1.3
# =============================================================================

# Revision 3 adds spare cells to revision 2's layout and has no synthesis of
# its own, so three netlists stand for the four revisions.
DIGEST_RECORD := tests/cases/release_1.3_digests.txt
DIGEST_TEST   := build/tests/digests

.PHONY: netlist-digests netlist-digests-broken

netlist-digests: scripts/netlist_digests.py $(DIGEST_RECORD)
	python3 scripts/netlist_digests.py check $(DIGEST_RECORD)

# The comparison must refuse a netlist with one cell name changed
netlist-digests-broken: scripts/netlist_digests.py $(DIGEST_RECORD)
	@rm -rf $(DIGEST_TEST)
	@for netlist in $$(awk '!/^#/ { print $$2 }' $(DIGEST_RECORD)); do \
	  mkdir -p $(DIGEST_TEST)/$$(dirname $$netlist); cp $$netlist $(DIGEST_TEST)/$$netlist || exit 1; \
	done
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(DIGEST_TEST)/build/angelica_seq/1_synth.v
	@if python3 scripts/netlist_digests.py check $(DIGEST_RECORD) --root $(DIGEST_TEST); then \
	  echo "FAIL the digest comparison passed a changed netlist"; exit 1; \
	else echo "PASS the digest comparison refused the changed netlist"; fi
