# Documents

# Render every tracked reStructuredText file and fail on any warning
DOCS_CHECK = python3 scripts/check_rst.py
docs-check:
	@$(DOCS_CHECK) $(shell git ls-files '*.rst')

# The bad case holds a table whose header runs into a column gap, and a table that ends without a blank line
docs-check-bad:
	$(call expect_failure,rst_bad,$(DOCS_CHECK) tests/cases/rst_bad/table.txt tests/cases/rst_bad/list_table.txt)

.PHONY: docs-check docs-check-bad
