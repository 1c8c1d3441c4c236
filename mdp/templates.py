# ============================================================================
# templates.py : FAST template file reader
# ============================================================================

import os
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass, field
from typing import Optional

TEMPLATE_FILE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                             "templates", "mdp_templates.xml")

INTEGER_TYPES = {
    "uInt32": (False, 32),
    "int32": (True, 32),
    "uInt64": (False, 64),
    "int64": (True, 64),
}


# ============================================================================
# Template objects
# ============================================================================

@dataclass
class Field:
    """Integer field. operator is None or 'delta'."""
    name: str
    field_id: int
    type: str
    operator: Optional[str] = None
    key: Optional[str] = None

    @property
    def signed(self):
        return INTEGER_TYPES[self.type][0]

    @property
    def width(self):
        return INTEGER_TYPES[self.type][1]


@dataclass
class Sequence:
    """Repeated group, coded as its length and then each element."""
    name: str
    length: Field
    fields: list = field(default_factory=list)


@dataclass
class Template:
    name: str
    tid: int
    fields: list = field(default_factory=list)

    def field_names(self):
        return [item.name for item in self.fields]


class TemplateError(ValueError):
    """An element or attribute of the template file that is not supported."""


# ============================================================================
# Reader
# ============================================================================

def _local(tag):
    return tag.rsplit("}", 1)[-1]


def _field(element):
    kind = _local(element.tag)
    if kind not in INTEGER_TYPES:
        raise TemplateError("unsupported field type %s" % kind)
    operator = None
    key = None
    for child in element:
        operator = _local(child.tag)
        if operator != "delta":
            raise TemplateError("unsupported operator %s on %s" % (operator, element.get("name")))
        key = child.get("key", element.get("name"))
    if element.get("presence", "mandatory") != "mandatory":
        raise TemplateError("optional field %s is not supported" % element.get("name"))
    return Field(element.get("name"), int(element.get("id")), kind, operator, key)


def _sequence(element):
    children = list(element)
    if not children or _local(children[0].tag) != "length":
        raise TemplateError("sequence %s has no length element" % element.get("name"))
    length = Field(children[0].get("name"), int(children[0].get("id")), "uInt32")
    return Sequence(element.get("name"), length, [_field(child) for child in children[1:]])


def load_templates(path=TEMPLATE_FILE):
    """Dictionary of Template by template ID, read from the template file."""
    root = ElementTree.parse(path).getroot()
    templates = {}
    for element in root:
        if _local(element.tag) != "template":
            continue
        template = Template(element.get("name"), int(element.get("id")))
        for child in element:
            if _local(child.tag) == "sequence":
                template.fields.append(_sequence(child))
            else:
                template.fields.append(_field(child))
        templates[template.tid] = template
    return templates


def by_name(templates):
    return {template.name: template for template in templates.values()}


_CACHE = {}


def default_templates():
    """Templates of the project's template file, read once."""
    if TEMPLATE_FILE not in _CACHE:
        _CACHE[TEMPLATE_FILE] = load_templates(TEMPLATE_FILE)
    return _CACHE[TEMPLATE_FILE]
