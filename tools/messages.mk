# Router messages that the Makefile reads

# Constraints that name an object the design lacks, in the timing of each mode after placement
MISSING_OBJECT_MESSAGES := STA-0(351|363|364|365|366|367|440)

# Global route overflow, congestion report and wirelength
GLOBAL_ROUTE_MESSAGES := GRT-9010|GRT-0096|Total wirelength

# Detailed route violation count
DETAILED_ROUTE_MESSAGES := DRT-0199|DRT-9910

# Errors of the hand-off slack comparison, as the router prints the script's FLW 964 to 966
SDC_SLACK_ERRORS := FLW-09

# Warnings of a top built from the timing views: current_design kept, an output without an arc, a tied port
# inside a model
CURRENT_DESIGN_WARNING := STA-0347
NO_ARC_WARNING := STA-9716
TIED_PORT_WARNING := STA-3793
