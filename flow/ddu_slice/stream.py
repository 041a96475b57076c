# ============================================================================
# stream.py : slice GDS from the final DEF and the kit's layouts
# ============================================================================

import importlib.util
import os
import re
import sys
import tempfile

import klayout.db as pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
in_def, out_file = sys.argv[1], sys.argv[2]

# The technology's LEF paths count from the DEF's folder, so a copy of it
# names them in full. Without them the GDS loses its vias, with a warning only.
lefs = [
    f"{kit}/lef/asap7_tech_1x_201209.lef",
    f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{kit}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{kit}/lef/fakeram_256x128.lef",
]
with open(f"{kit}/KLayout/asap7.lyt") as source:
    tech = source.read()
tech = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs), tech)
tech_file = tempfile.NamedTemporaryFile("w", suffix=".lyt", delete=False)
tech_file.write(tech)
tech_file.close()

spec = importlib.util.spec_from_file_location("def2stream", "/opt/orfs/flow/util/def2stream.py")
def2stream = importlib.util.module_from_spec(spec)
spec.loader.exec_module(def2stream)

# The bank SRAM has no layout in the kit and stays as its LEF abstract
errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=tech_file.name,
    layer_map="",
    in_def=in_def,
    design_name="ddu_slice",
    in_files=f"{kit}/gds/asap7sc7p5t_28_L_220121a.gds {kit}/gds/asap7sc7p5t_28_SL_220121a.gds",
    seal_file="",
    out_file=out_file,
    allow_empty="fakeram.*",
)
os.unlink(tech_file.name)
sys.exit(errors)
