# VENC 1080p60 grade, scan shift mode: the mode's constraints with the core clock at 135 MHz

source [file join [file dirname [info script]] venc_p60_grade.sdc]
source [file join [file dirname [info script]] venc_shift.sdc]
