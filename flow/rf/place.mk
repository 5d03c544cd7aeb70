# ---------------------------------------------------------------------------
# place.mk    Register-file version: spares at the macros' west edges
# ---------------------------------------------------------------------------

# The register-file macros leave strips of rows between them that a grid
# place can miss; a set then takes the free place just west of the macro.
export SPARE_WEST_REACH = 1
