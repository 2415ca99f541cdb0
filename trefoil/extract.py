import logging
import os
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from .errors import CheckFailed, InputError
from .timing.spef import Extraction

# Sign-off derives its RC corners from the one nominal model of the kit's rules file by scaling
# capacitance alone. Any other rules file is taken as it is, as sign-off takes it.
KIT_RULES_NAME = "IHP_rcx_patterns.rules"
CAPACITANCE_SCALE = {"max": 1.12, "min": 0.88, "nom": 1.0}

VARIANTS = ("blind", "grounded")
TIMEOUT_SECONDS = 3600

log = logging.getLogger("trefoil")

SCRIPT = r"""
read_db $::env(TREFOIL_SOURCE)

# only the flat nets are routed, and DEF holds those alone
if {[[ord::get_db] hasHierarchy]} {
    write_def $::env(TREFOIL_FOLDER)/flat.def
    # the masters would keep pointing at the old block's access points
    foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $::env(TREFOIL_FOLDER)/flat.def
}

# parasitics are read with one form of name only, so escaped slashes become plain ones
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0} {
    foreach one $named {
        if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain }
    }
}
if {$::env(TREFOIL_FLAT) ne ""} { write_db $::env(TREFOIL_FLAT) }

foreach {layer ohms} $::env(TREFOIL_CUTS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# fill drawn again as grounded metal, which OpenRCX sees where it ignores dbFill
if {$::env(TREFOIL_VARIANT) eq "grounded"} {
    set ground ""
    foreach net [$block getNets] {
        if {$ground eq "" && [$net getSigType] eq "GROUND" && [$net isSpecial]} { set ground $net }
    }
    if {$ground eq ""} { error "the block has no special ground net to draw fill on" }
    set wire [odb::dbSWire_create $ground ROUTED]
    set count 0
    foreach fill [$block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr count
    }
    puts "TREFOIL_GROUNDED $count"
}

define_process_corner -ext_model_index 0 X
set start [clock milliseconds]
extract_parasitics -ext_model_file $::env(TREFOIL_RULES)
puts "TREFOIL_EXTRACT_MS [expr {[clock milliseconds] - $start}]"
write_spef $::env(TREFOIL_SPEF)
puts "TREFOIL_DONE"
"""


def capacitance_scale(settings, rc):
    if Path(settings.extraction_rules).name != KIT_RULES_NAME:
        return 1.0
    return CAPACITANCE_SCALE[rc]


def cut_resistances(rules, tech):
    """Ohms a cut for every cut layer, as the technology LEF states them, from the kit rule file.

    The flow's database holds the values of its own RC script instead, which must never reach
    the extraction. A cut layer without an entry keeps its database value and is logged."""
    found = {}
    kept = []
    for layer in tech.getLayers():
        if layer.getType() != "CUT":
            continue
        name = layer.getName()
        key = f"via.{name}.resistance"
        if rules.has(key):
            found[name] = float(rules.value(key))
        else:
            found[name] = float(layer.getResistance())
            kept.append(name)
    if kept:
        log.info("extraction: no cut resistance in the kit rule file for %s, database value kept",
                 ", ".join(kept))
    return found


class Extractor:
    """Extraction as sign-off makes it, on scratch copies of the coordinator's database."""

    def __init__(self, settings, rules, folder):
        self.settings = settings
        self.rules = rules
        self.folder = Path(folder).resolve()
        self.folder.mkdir(parents=True, exist_ok=True)
        self.count = 0
        self.seconds = []
        self.cuts = None
        if not Path(settings.extraction_rules).is_file():
            raise InputError(f"kit.extraction_rules: no such file {settings.extraction_rules}")
        if Path(settings.extraction_rules).name != KIT_RULES_NAME:
            log.warning("extraction rules %s are not the kit's %s, so no RC corner scaling is applied",
                        settings.extraction_rules, KIT_RULES_NAME)

    def scale(self, rc):
        return capacitance_scale(self.settings, rc)

    def run(self, db, variants=("blind",), flat=False):
        """Extract the database as it stands now. Returns {variant: Extraction} and the flat copy's path."""
        import odb

        started = time.monotonic()
        self.count += 1
        round_folder = self.folder / f"x{self.count:04d}"
        round_folder.mkdir(exist_ok=True)
        if self.cuts is None:
            self.cuts = cut_resistances(self.rules, db.getChip().getBlock().getTech())
        source = round_folder / "current.odb"
        odb.write_db(db, str(source))
        flat_path = round_folder / "flat.odb" if flat else None

        def one(variant):
            return variant, self._extract(source, round_folder, variant,
                                          flat_path if variant == variants[0] else None)

        with ThreadPoolExecutor(max_workers=len(variants)) as pool:
            results = dict(pool.map(one, variants))
        source.unlink()
        self._prune(round_folder, keep=flat_path)
        seconds = time.monotonic() - started
        self.seconds.append(seconds)
        log.info("extraction %d (%s): %.1f s", self.count, ", ".join(variants), seconds)
        return results, flat_path

    def _extract(self, source, folder, variant, flat_path):
        if variant not in VARIANTS:
            raise ValueError(f"unknown extraction variant {variant}")
        spef = folder / f"{variant}.spef"
        script = folder / "extract.tcl"
        if not script.exists():
            script.write_text(SCRIPT)
        environment = os.environ | {
            "TREFOIL_SOURCE": str(source),
            "TREFOIL_FOLDER": str(folder / variant),
            "TREFOIL_FLAT": str(flat_path or ""),
            "TREFOIL_CUTS": " ".join(f"{name} {ohms}" for name, ohms in self.cuts.items()),
            "TREFOIL_RULES": str(self.settings.extraction_rules),
            "TREFOIL_VARIANT": variant,
            "TREFOIL_SPEF": str(spef),
        }
        (folder / variant).mkdir(exist_ok=True)
        log_path = folder / f"{variant}.log"
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                     str(script)], env=environment, capture_output=True, text=True,
                                    timeout=TIMEOUT_SECONDS, cwd=folder / variant)
        except FileNotFoundError:
            raise CheckFailed("extraction: openroad is not on the PATH") from None
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"extraction ({variant}) ran past {TIMEOUT_SECONDS} s") from None
        output = result.stdout + result.stderr
        log_path.write_text(output)
        if result.returncode or "TREFOIL_DONE" not in output or re.search(r"^\[ERROR", output, re.M):
            tail = "\n".join(output.splitlines()[-8:])
            raise CheckFailed(f"extraction ({variant}) failed; see {log_path}\n{tail}")
        try:
            extraction = Extraction.read(spef, f"{variant} extraction {self.count}")
        except ValueError as error:
            raise CheckFailed(f"extraction ({variant}): {error}") from None
        extraction.grounded_fill = int(m.group(1)) if (m := re.search(r"^TREFOIL_GROUNDED (\d+)", output, re.M)) else 0
        extraction.milliseconds = int(m.group(1)) if (m := re.search(r"^TREFOIL_EXTRACT_MS (\d+)", output, re.M)) else 0
        spef.unlink()
        return extraction

    def _prune(self, current, keep):
        """Only the newest flat copy is kept, since workers load from it."""
        for folder in sorted(self.folder.glob("x*")):
            if folder == current:
                continue
            flat = folder / "flat.odb"
            if keep is not None and flat.exists():
                flat.unlink()
            for path in folder.glob("*/*.def"):
                path.unlink()
