"""Kit and repository paths of the accounting scripts"""

import os
import sys

# Read the area breakdown's parsers from the clone that holds this folder
REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', '..'))
sys.path.insert(0, os.path.join(REPOSITORY, 'scripts'))

PLATFORM_DIR = os.environ.get('PLATFORM_DIR',
                              os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2'))
SRAM_DIR = os.environ.get('SRAM_DIR',
                          os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram'))
SRAMS = ['RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_2P_512x32_c2_bm_bist']
CELL_LEFS = [os.path.join(PLATFORM_DIR, 'lef', 'sg13g2_stdcell.lef')] + \
    [os.path.join(SRAM_DIR, 'lef', f'{sram}.lef') for sram in SRAMS]
DEFAULT_DEF = os.path.join(REPOSITORY, 'build', 'metal', 'final', 'venc.def')
