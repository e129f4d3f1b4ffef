# Settings of the accounting runs
repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
srams=${SRAM_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
export LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $(for m in $macros; do echo -n "$srams/lef/$m.lef "; done)"
export SLOW_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(for m in $macros; do echo -n "$srams/lib/${m}_slow_1p08V_125C.lib "; done)"
export FAST_LIBS="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(for m in $macros; do echo -n "$srams/lib/${m}_fast_1p32V_m55C.lib "; done)"
export PLATFORM_DIR=$platform

# Read the final layout of the clone's build unless DEF and SDC name others
export DEF=${DEF:-$repository/build/metal/final/venc.def}
export SDC=${SDC:-$repository/constraints/venc_flow.sdc}
