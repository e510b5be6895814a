# DOCUMENT CHECK
.PHONY: docs-check docs-check-bad

docs-check:
	python3 scripts/check_docs.py

# A table with text in its column margin must stop the check.
docs-check-bad:
	@output=$$(python3 scripts/check_docs.py tests/cases/doc_bad_table.rst 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "the document check did not fail on a malformed table"; exit 1; fi; \
	echo "$$output" | grep -q "doc_bad_table.rst:[0-9]*: (ERROR/3) Malformed table"
