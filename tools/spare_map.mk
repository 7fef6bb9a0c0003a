# Mapping of an ECO's logic onto the spare classes alone: module, output folder, period in ps,
# libraries, masters (map_spares MODULE,OUT,PERIOD,LIBERTY,MASTERS)
SYNTHESIS_SPARES = gatesyn tools/spare_map.tcl
map_spares = $(SYNTHESIS_SPARES) $(1) $(2) $(3) $(addprefix LIBERTY=,$(4)) $(5)
