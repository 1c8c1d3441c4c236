#!/usr/bin/env python3
# ============================================================================
# gen_fast_tables.py : FAST template file to SystemVerilog chunk tables
# ============================================================================
"""Write rtl/feed/fast_templates_pkg.sv from templates/mdp_templates.xml.

With --check the generated text is compared with the committed file and the
script exits non-zero when they differ.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE_FILE = ROOT / "templates" / "mdp_templates.xml"
OUTPUT_FILE = ROOT / "rtl" / "feed" / "fast_templates_pkg.sv"
NAMESPACE = "{http://www.fixprotocol.org/ns/fast/td/1.1}"

CHUNK_BYTES = 8
PART_BYTES = 5

# ============================================================================
# Field sources
# ============================================================================
# Template field name -> (source member, width, signed, FAST types allowed).
# The encoder and the snapshot publisher fill these members.
BINDINGS = {
    "Action":        ("action",     2,  False, {"uInt32"}),
    "Side":          ("side",       1,  False, {"uInt32"}),
    "Instrument":    ("instrument", 8,  False, {"uInt32"}),
    "Level":         ("level",      5,  False, {"uInt32"}),
    "Price":         ("price",      33, True,  {"int64"}),
    "Size":          ("size",       32, False, {"uInt32"}),
    "InstrumentSeq": ("iseq",       32, False, {"uInt32"}),
    "Status":        ("status",     4,  False, {"uInt32"}),
    "Reason":        ("reason",     4,  False, {"uInt32"}),
    "Channel":       ("channel",    2,  False, {"uInt32"}),
    "ChannelSeq":    ("cseq",       64, False, {"uInt64"}),
    "BidCount":      ("bid_count",  5,  False, {"length"}),
    "AskCount":      ("ask_count",  5,  False, {"length"}),
}

# Fields that the RTL codes as a delta against the running price base.
DELTA_FIELDS = {"Price"}

SCALAR_TYPES = {"uInt32", "int32", "uInt64", "int64"}


class TemplateError(Exception):
    pass


def snake(name):
    return re.sub(r"(?<!^)(?=[A-Z])", "_", name).lower()


def code_bytes(width):
    return -(-width // 7)


# ============================================================================
# Template file
# ============================================================================
class Part:
    """One coded piece of an entry, at most PART_BYTES long."""

    def __init__(self, kind, field=None, index=0, max_bytes=1):
        self.kind = kind
        self.field = field
        self.index = index
        self.max_bytes = max_bytes


def field_parts(element):
    tag = element.tag.replace(NAMESPACE, "")
    name = element.get("name")
    if name not in BINDINGS:
        raise TemplateError("field %s has no source in the RTL" % name)
    member, width, signed, types = BINDINGS[name]
    if tag not in types:
        raise TemplateError("field %s is %s, the RTL codes it as %s" % (name, tag, sorted(types)))
    operators = [child.tag.replace(NAMESPACE, "") for child in element]
    if name in DELTA_FIELDS:
        if operators != ["delta"]:
            raise TemplateError("field %s must carry the delta operator" % name)
    elif operators:
        raise TemplateError("field %s has operator %s, which the RTL does not code" % (name, operators))
    if signed and width > 63:
        raise TemplateError("signed field %s is wider than the RTL codes" % name)
    total = code_bytes(width)
    count = -(-total // PART_BYTES)
    parts = []
    for index in reversed(range(count)):
        size = min(PART_BYTES, total - PART_BYTES * index)
        parts.append(Part("field", (name, member, width, signed), index, size))
    return parts


def read_runs(template):
    """Split a template into runs: the head, then per sequence its element
    and the scalars and length that lead into the next sequence."""
    runs = []
    current = [Part("pmap"), Part("tid")]
    current_name = "head"
    for element in template:
        tag = element.tag.replace(NAMESPACE, "")
        if tag in SCALAR_TYPES:
            current.extend(field_parts(element))
        elif tag == "sequence":
            sequence = snake(element.get("name"))
            children = list(element)
            if not children or children[0].tag.replace(NAMESPACE, "") != "length":
                raise TemplateError("sequence %s has no length field" % element.get("name"))
            current.extend(field_parts(children[0]))
            if current_name != "head":
                current_name = sequence + "_length"
            runs.append((current_name, current))
            element_parts = []
            for child in children[1:]:
                if child.tag.replace(NAMESPACE, "") not in SCALAR_TYPES:
                    raise TemplateError("nested group in sequence %s" % element.get("name"))
                element_parts.extend(field_parts(child))
            runs.append((sequence, element_parts))
            current = []
            current_name = "tail"
        else:
            raise TemplateError("unsupported element %s" % tag)
    if current or not runs:
        runs.append((current_name, current))
    return runs


def chunk_runs(parts):
    chunks = []
    current = []
    used = 0
    for part in parts:
        if current and used + part.max_bytes > CHUNK_BYTES:
            chunks.append(current)
            current = []
            used = 0
        current.append(part)
        used += part.max_bytes
    if current:
        chunks.append(current)
    return chunks


def read_templates(path):
    root = ElementTree.parse(path).getroot()
    templates = []
    seen = set()
    for template in root.findall(NAMESPACE + "template"):
        name = template.get("name")
        tid = int(template.get("id"))
        if not 0 < tid < 128:
            raise TemplateError("template %s has ID %d, outside one stop-bit byte" % (name, tid))
        if tid in seen:
            raise TemplateError("template ID %d used twice" % tid)
        seen.add(tid)
        runs = [(run, chunk_runs(parts)) for run, parts in read_runs(template)]
        templates.append((name, tid, runs))
    if not templates:
        raise TemplateError("no templates in %s" % path)
    return templates


# ============================================================================
# SystemVerilog text
# ============================================================================
def append_line(part):
    if part.kind == "pmap":
        return "chunk = chunk_append(chunk, {32'd0, source.pmap}, 3'd1);"
    if part.kind == "tid":
        return ("chunk = chunk_append(chunk, {32'd0, 1'b1, source.tid}, "
                "source.tid_present ? 3'd1 : 3'd0);")
    name, member, width, signed = part.field
    if code_bytes(width) == 1:
        return "chunk = chunk_append(chunk, {32'd0, 1'b1, %d'(source.%s)}, 3'd1);" % (7, member)
    function = "signed_part" if signed else "unsigned_part"
    cast = "64'($signed(source.%s))" if signed else "64'(source.%s)"
    return "chunk = chunk_add(chunk, %s(%s, %d));" % (function, cast % member, part.index)


def part_label(part):
    if part.kind == "pmap":
        return "presence map"
    if part.kind == "tid":
        return "template ID"
    name = part.field[0]
    if code_bytes(part.field[2]) > PART_BYTES:
        return "%s, part %d" % (name, part.index)
    return name


def render(templates, source_name):
    lines = []
    out = lines.append
    out("// " + "=" * 76)
    out("// fast_templates_pkg.sv : FAST template IDs and entry chunk builders")
    out("// " + "=" * 76)
    out("// Generated by scripts/gen_fast_tables.py from %s." % source_name)
    out("// Edit the template file or the generator and run it again.")
    out("")
    out("package fast_templates_pkg;")
    out("")
    out("  import fast_pkg::*;")
    out("")

    out("  // " + "=" * 74)
    out("  // Template IDs")
    out("  // " + "=" * 74)
    width = max(len(snake(name)) for name, _, _ in templates) + len("_TID")
    for name, tid, _ in templates:
        label = (snake(name).upper() + "_TID").ljust(width)
        out("  localparam logic [6:0] %s = 7'd%d;" % (label, tid))
    out("")

    out("  // " + "=" * 74)
    out("  // Field sources")
    out("  // " + "=" * 74)
    out("  typedef struct packed {")
    out("    logic [7:0]  pmap;")
    out("    logic        tid_present;")
    out("    logic [6:0]  tid;")
    members = []
    for name, (member, bits, signed, _) in BINDINGS.items():
        if member not in [m for m, _, _ in members]:
            members.append((member, bits, name))
    for member, bits, name in members:
        declaration = "logic [%d:0]" % (bits - 1) if bits > 1 else "logic"
        out("    %s %s;" % (declaration.ljust(12), member))
    out("  } field_source_t;")
    out("")

    counts = []
    for name, tid, runs in templates:
        for run, chunks in runs:
            counts.append(("%s_%s_CHUNKS" % (snake(name).upper(), run.upper()), len(chunks)))
    out("  // " + "=" * 74)
    out("  // Chunks per run")
    out("  // " + "=" * 74)
    width = max(len(label) for label, _ in counts)
    for label, count in counts:
        out("  localparam int %s = %d;" % (label.ljust(width), count))
    out("")

    for name, tid, runs in templates:
        out("  // " + "=" * 74)
        out("  // %s, template %d" % (name, tid))
        out("  // " + "=" * 74)
        for run, chunks in runs:
            function = "%s_%s_chunk" % (snake(name), run)
            out("  function automatic chunk_t %s(input logic [3:0] index," % function)
            out("  %sinput field_source_t source);" % (" " * (len("function automatic chunk_t ") + len(function) + 1)))
            out("    chunk_t chunk;")
            out("    chunk = '0;")
            out("    case (index)")
            for number, chunk in enumerate(chunks):
                out("      4'd%d: begin" % number)
                for part in chunk:
                    out("        // %s" % part_label(part))
                    out("        " + append_line(part))
                out("      end")
            out("      default: chunk = '0;")
            out("    endcase")
            out("    return chunk;")
            out("  endfunction")
            out("")

    out("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--templates", type=Path, default=TEMPLATE_FILE)
    parser.add_argument("--output", type=Path, default=OUTPUT_FILE)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed file instead of writing it")
    arguments = parser.parse_args()

    try:
        templates = read_templates(arguments.templates)
    except (TemplateError, ElementTree.ParseError, OSError) as error:
        print("gen_fast_tables: %s" % error, file=sys.stderr)
        return 2
    try:
        source_name = arguments.templates.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        source_name = arguments.templates.name
    text = render(templates, source_name)

    if arguments.check:
        try:
            committed = arguments.output.read_text()
        except OSError as error:
            print("gen_fast_tables: %s" % error, file=sys.stderr)
            return 2
        if committed != text:
            print("gen_fast_tables: %s is stale, run scripts/gen_fast_tables.py" % arguments.output,
                  file=sys.stderr)
            return 1
        print("gen_fast_tables: %s matches the template file" % arguments.output)
        return 0

    arguments.output.write_text(text)
    print("gen_fast_tables: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
