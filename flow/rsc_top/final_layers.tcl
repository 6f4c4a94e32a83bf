# The kit gives M8, M9 and their vias no resistance, and the grid's drop
# analysis in the final report stops on that (PSM-0021). The figures are
# those of the extraction rules and the platform's via table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3
