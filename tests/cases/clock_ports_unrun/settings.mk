# ==========================================================================
# settings.mk : clock check pointed at a missing database
# ==========================================================================
CLOCK_DB := tests/cases/clock_ports_unrun/absent.odb
