# In-house synthesis for the area of each unit

UNIT_AREA_CMD = SYNTH_EXE=$(SYNTH_EXE) tools/unit_area.sh
UNIT_AREA_CONTEXT_CMD = SYNTH_EXE=$(SYNTH_EXE) tools/context_area.sh
