#!/usr/bin/env python3
"""Reference translations of Hoopoe-PTW, computed from a page-table memory image."""

import argparse
import sys
from dataclasses import dataclass, field

TRANSLATION_FAULT = 0
ACCESS_FLAG_FAULT = 1
EXTERNAL_ABORT = 2

FIELD_28 = (1 << 28) - 1


@dataclass
class Memory:
    descriptors: dict = field(default_factory=dict)
    aborts: set = field(default_factory=set)

    def write(self, address, descriptor):
        self.descriptors[address] = descriptor

    def abort(self, address):
        self.aborts.add(address)


@dataclass
class Request:
    context: int
    va_page: int
    base: int
    tag: int

    @classmethod
    def from_flit(cls, flit):
        return cls(context=(flit >> 88) & 0xFF,
                   va_page=(flit >> 52) & ((1 << 36) - 1),
                   base=(flit >> 24) & FIELD_28,
                   tag=flit & 0xFFFFFF)

    def flit(self):
        return (self.context << 88) | (self.va_page << 52) | (self.base << 24) | self.tag


@dataclass
class Response:
    tag: int
    fault: int
    level: int
    pa_page: int
    attr_index: int = 0
    shareability: int = 0
    access_permissions: int = 0
    uxn: int = 0
    pxn: int = 0

    def flit(self):
        return ((self.tag << 40) | (self.fault << 39) | (self.level << 37) | (self.pa_page << 9)
                | (self.attr_index << 6) | (self.shareability << 4) | (self.access_permissions << 2)
                | (self.uxn << 1) | self.pxn)

    @classmethod
    def from_flit(cls, flit):
        return cls(tag=(flit >> 40) & 0xFFFFFF,
                   fault=(flit >> 39) & 1,
                   level=(flit >> 37) & 3,
                   pa_page=(flit >> 9) & FIELD_28,
                   attr_index=(flit >> 6) & 7,
                   shareability=(flit >> 4) & 3,
                   access_permissions=(flit >> 2) & 3,
                   uxn=(flit >> 1) & 1,
                   pxn=flit & 1)

    def describe(self):
        if self.fault:
            kind = {0: "translation", 1: "access-flag", 2: "external-abort"}.get(self.pa_page, "unknown")
            return f"tag {self.tag:06x} fault {kind} level {self.level}"
        return (f"tag {self.tag:06x} level {self.level} pa {self.pa_page << 12:010x} "
                f"attrindx {self.attr_index} sh {self.shareability} ap {self.access_permissions} "
                f"uxn {self.uxn} pxn {self.pxn}")


def table_index(va_page, level):
    return (va_page >> (27 - 9 * level)) & 0x1FF


def descriptor_address(table, va_page, level):
    return (table << 12) | (table_index(va_page, level) << 3)


def fault(tag, level, kind):
    return Response(tag=tag, fault=1, level=level, pa_page=kind)


def leaf(tag, level, descriptor, va_page):
    if level == 1:
        pa_page = (((descriptor >> 30) & 0x3FF) << 18) | (va_page & 0x3FFFF)
    elif level == 2:
        pa_page = (((descriptor >> 21) & 0x7FFFF) << 9) | (va_page & 0x1FF)
    else:
        pa_page = (descriptor >> 12) & FIELD_28
    return Response(tag=tag, fault=0, level=level, pa_page=pa_page,
                    attr_index=(descriptor >> 2) & 7,
                    shareability=(descriptor >> 8) & 3,
                    access_permissions=(descriptor >> 6) & 3,
                    uxn=(descriptor >> 54) & 1,
                    pxn=(descriptor >> 53) & 1)


def translate(memory, request):
    table = request.base
    for level in range(4):
        address = descriptor_address(table, request.va_page, level)
        if address in memory.aborts:
            return fault(request.tag, level, EXTERNAL_ABORT)
        descriptor = memory.descriptors.get(address, 0)
        kind = descriptor & 3
        if kind == 3 and level < 3:
            table = (descriptor >> 12) & FIELD_28
            continue
        is_leaf = (kind == 1 and level in (1, 2)) or (kind == 3 and level == 3)
        if not is_leaf:
            return fault(request.tag, level, TRANSLATION_FAULT)
        if not (descriptor >> 10) & 1:
            return fault(request.tag, level, ACCESS_FLAG_FAULT)
        return leaf(request.tag, level, descriptor, request.va_page)
    raise AssertionError("a walk ends by level 3")


def read_image(lines):
    memory = Memory()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"line {number}: expected ADDRESS DESCRIPTOR or ADDRESS abort")
        address = int(words[0], 16)
        if address & 7:
            raise ValueError(f"line {number}: address {address:x} is not 8-byte aligned")
        if words[1] == "abort":
            memory.abort(address)
        else:
            memory.write(address, int(words[1], 16))
    return memory


def main(argv=None):
    parser = argparse.ArgumentParser(description="Translate requests against a page-table image.")
    parser.add_argument("image", help="text file of 'ADDRESS DESCRIPTOR' or 'ADDRESS abort' lines, in hex")
    parser.add_argument("flits", nargs="+", help="96-bit request flits in hex")
    arguments = parser.parse_args(argv)

    with open(arguments.image) as image:
        memory = read_image(image)

    for text in arguments.flits:
        response = translate(memory, Request.from_flit(int(text, 16)))
        print(f"{response.flit():016x}  {response.describe()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
