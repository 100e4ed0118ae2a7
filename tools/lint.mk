# ==============================================================
# lint.mk  Width lint command of the RTL
# ==============================================================

# --------------------------------------------------------------
# Width lint (poppy elab)
# --------------------------------------------------------------

# With --verilator-lints poppy reports every width mismatch as an
# error line that ends in its class, such as [WIDTHEXPAND], and exits
# with status 1. The command keeps those lines as FILE LINE CLASS TEXT
# in the findings file. Any other error, another status or a status 1
# without a finding fails it, so that an elaboration that stopped is
# never read as clean.
# $(1) top, $(2) defines, $(3) kit models, $(4) RTL, $(5) findings, $(6) log
LINT_TIMEOUT ?= 300

LINT_WIDTHS = timeout $(LINT_TIMEOUT) poppy elab --top $(1) --verilator-lints $(addprefix +define+,$(2)) \
                $(addprefix -v ,$(3)) $(4) >$(6) 2>&1; \
              status=$$?; \
              sed -n 's/^\([^ :]*\):\([0-9]*\): error: \(.*\) \[\(WIDTH[A-Z]*\)\]$$/\1 \2 \4 \3/p' $(6) >$(5); \
              grep 'error:' $(6) | grep -v ': error: .* \[WIDTH[A-Z]*\]$$' >$(5).other; \
              if [ $$status -gt 1 ] || [ -s $(5).other ] || { [ $$status -eq 1 ] && [ ! -s $(5) ]; }; then \
                head -n 20 $(5).other; \
                echo "poppy elab ended with status $$status, which its width findings do not explain, see $(6)"; \
                false; \
              fi
