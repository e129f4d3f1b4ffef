# VENC 1080p60 grade, memory BIST mode: the mode's constraints with the core clock at 135 MHz

source [file join [file dirname [info script]] venc_p60_grade.sdc]
source [file join [file dirname [info script]] venc_bist.sdc]
