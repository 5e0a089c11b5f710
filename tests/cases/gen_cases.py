#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent

# KEY KINDS AND STATUS CODES
SERIAL, ISSUER, SUBJECT, SAN, SHA1, SHA256 = range(6)
HEADER_KIND = 0xF
SHA1_DIGEST_KIND = 0x8
SHA256_DIGEST_KIND = 0x9
OK, MALFORMED = 0, 1
SAN_LOOKUPS = 16
SAN_OID = bytes.fromhex("0603551d11")
END_MARKER = 0xFFFFFF


# CRC-64/XZ
def _crc64_table():
    poly = 0xC96C5795D7870F42
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ poly if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC64_TABLE = _crc64_table()


def crc64(data):
    crc = 0xFFFFFFFFFFFFFFFF
    for byte in data:
        crc = CRC64_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFFFFFFFFFF


# DER BUILDERS
def length_octets(n, form=None):
    if form is None:
        if n < 0x80:
            return bytes([n])
        form = 1 if n < 0x100 else 2 if n < 0x10000 else 3
    return bytes([0x80 + form]) + n.to_bytes(form, "big")


def tlv(tag, content, form=None):
    return bytes([tag]) + length_octets(len(content), form) + content


def seq(*parts):
    return tlv(0x30, b"".join(parts))


def der_set(*parts):
    return tlv(0x31, b"".join(parts))


def oid(dotted):
    arcs = [int(a) for a in dotted.split(".")]
    body = bytearray([40 * arcs[0] + arcs[1]])
    for arc in arcs[2:]:
        chunk = [arc & 0x7F]
        arc >>= 7
        while arc:
            chunk.append(0x80 | (arc & 0x7F))
            arc >>= 7
        body += bytes(reversed(chunk))
    return tlv(0x06, bytes(body))


def integer(value):
    raw = value if isinstance(value, bytes) else value.to_bytes(
        max(1, (value.bit_length() + 8) // 8), "big")
    return tlv(0x02, raw)


def pseudo_random(label, size):
    out = bytearray()
    counter = 0
    while len(out) < size:
        out += hashlib.sha256(f"{label}/{counter}".encode()).digest()
        counter += 1
    return bytes(out[:size])


NULL = b"\x05\x00"
SHA256_RSA = seq(oid("1.2.840.113549.1.1.11"), NULL)
ECDSA_SHA256 = seq(oid("1.2.840.10045.4.3.2"))

ATTRIBUTES = {"C": "2.5.4.6", "ST": "2.5.4.8", "L": "2.5.4.7", "O": "2.5.4.10",
              "OU": "2.5.4.11", "CN": "2.5.4.3"}


def name(*pairs):
    rdns = []
    for attribute, text in pairs:
        tag = 0x13 if attribute == "C" else 0x0C
        rdns.append(der_set(seq(oid(ATTRIBUTES[attribute]), tlv(tag, text.encode()))))
    return seq(*rdns)


def validity(start="250101000000Z", end="260101000000Z"):
    return seq(tlv(0x17, start.encode()), tlv(0x17, end.encode()))


def rsa_key(label, bits):
    modulus = bytearray(pseudo_random(label, bits // 8))
    modulus[0] |= 0x80
    modulus[-1] |= 0x01
    public = seq(integer(b"\x00" + bytes(modulus)), integer(65537))
    return seq(seq(oid("1.2.840.113549.1.1.1"), NULL), tlv(0x03, b"\x00" + public))


def ec_key(label):
    point = b"\x04" + pseudo_random(label, 64)
    return seq(seq(oid("1.2.840.10045.2.1"), oid("1.2.840.10045.3.1.7")),
               tlv(0x03, b"\x00" + point))


def extension(dotted, value, critical=False):
    parts = [oid(dotted)]
    if critical:
        parts.append(b"\x01\x01\xff")
    parts.append(tlv(0x04, value))
    return seq(*parts)


def basic_constraints(ca):
    return extension("2.5.29.19", seq(b"\x01\x01\xff") if ca else seq(), critical=True)


def key_usage(bits):
    return extension("2.5.29.15", tlv(0x03, b"\x05" + bytes([bits])), critical=True)


def key_identifier(label):
    return extension("2.5.29.14", tlv(0x04, pseudo_random(label, 20)))


def authority_key_identifier(label):
    return extension("2.5.29.35", seq(tlv(0x80, pseudo_random(label, 20))))


def extended_key_usage():
    return extension("2.5.29.37", seq(oid("1.3.6.1.5.5.7.3.1"), oid("1.3.6.1.5.5.7.3.2")))


def policies(count):
    items = [seq(oid(f"2.23.140.1.2.{1 + i % 3}"),
                 seq(seq(oid("1.3.6.1.5.5.7.2.1"),
                         tlv(0x16, f"https://pki.example.org/cps/{i}".encode()))))
             for i in range(count)]
    return extension("2.5.29.32", seq(*items))


def opaque_extension(dotted, content):
    return extension(dotted, content)


# GeneralName kinds
def dns(text):
    return tlv(0x82, text.encode())


def email(text):
    return tlv(0x81, text.encode())


def uri(text):
    return tlv(0x86, text.encode())


def ip(octets):
    return tlv(0x87, bytes(octets))


def directory(name_der):
    return tlv(0xA4, name_der)


def registered_id(dotted):
    return tlv(0x88, oid(dotted)[2:])


def other_name(dotted, text):
    return tlv(0xA0, oid(dotted) + tlv(0xA0, tlv(0x0C, text.encode())))


def san(names, critical=False, names_form=None):
    return extension("2.5.29.17", tlv(0x30, b"".join(names), names_form), critical)


def tbs_parts(serial, issuer, subject, key, extensions=None, version=True,
              algorithm=SHA256_RSA, extensions_form=None):
    parts = []
    if version:
        parts.append(tlv(0xA0, integer(2)))
    parts += [integer(serial), algorithm, issuer, validity(), subject, key]
    if extensions is not None:
        parts.append(tlv(0xA3, seq(*extensions), extensions_form))
    return parts


def tbs_certificate(*args, **kwargs):
    return seq(*tbs_parts(*args, **kwargs))


def certificate(tbs, label, signature_bytes=256, algorithm=SHA256_RSA):
    return seq(tbs, algorithm, tlv(0x03, b"\x00" + pseudo_random(label, signature_bytes)))


def serial_number(label, size=16):
    raw = bytearray(pseudo_random(label, size))
    raw[0] &= 0x7F
    raw[0] |= 0x40
    return bytes(raw)


CA_NAME = name(("C", "US"), ("O", "Example Trust Services"), ("CN", "Example Root R1"))
ISSUING_NAME = name(("C", "US"), ("O", "Example Trust Services"),
                    ("CN", "Example Issuing CA 2"))


def leaf(label, host, san_names, key=None, extra=(), signature_bytes=256):
    subject = name(("C", "US"), ("ST", "California"), ("O", "Example Shop"), ("CN", host))
    extensions = [basic_constraints(False), key_usage(0xA0), extended_key_usage(),
                  *extra, san(san_names), key_identifier(label + "/ski"),
                  authority_key_identifier("issuing/ski")]
    tbs = tbs_certificate(serial_number(label), ISSUING_NAME, subject,
                          key or rsa_key(label, 2048), extensions)
    return certificate(tbs, label, signature_bytes)


def padded_leaf(label, modulo, target, limit=600):
    """Grows an opaque extension until the certificate length modulo 64 is target."""
    for pad in range(limit):
        der = leaf(label, "pad.example.com", [dns("pad.example.com")],
                   key=ec_key(label), extra=[opaque_extension("1.3.6.1.4.1.55555.1",
                                                              b"\x5a" * pad)],
                   signature_bytes=72)
        if len(der) % modulo == target:
            return der
    raise RuntimeError(f"no padding gives length {target} modulo {modulo}")


# CERTIFICATES
def good_certificates():
    cases = []

    cases.append(("leaf_rsa2048", "RSA 2048 leaf with five SAN names", leaf(
        "leaf_rsa2048", "www.example.com",
        [dns("www.example.com"), dns("example.com"), dns("shop.example.com"),
         ip([192, 0, 2, 10]), ip([0x20, 0x01, 0x0D, 0xB8] + [0] * 11 + [1])])))

    subject = name(("CN", "ec.example.net"))
    tbs = tbs_certificate(serial_number("leaf_ec", 8), ISSUING_NAME, subject,
                          ec_key("leaf_ec"), [san([dns("ec.example.net")])],
                          algorithm=ECDSA_SHA256)
    cases.append(("leaf_ec_small", "small ECDSA leaf with one SAN name",
                  certificate(tbs, "leaf_ec", 72, ECDSA_SHA256)))

    tbs = tbs_certificate(serial_number("root", 20), CA_NAME, CA_NAME,
                          rsa_key("root", 4096),
                          [basic_constraints(True), key_usage(0x06),
                           key_identifier("root/ski"), policies(6)])
    cases.append(("root_rsa4096", "self-signed RSA 4096 root without SAN",
                  certificate(tbs, "root", 512)))

    tbs = tbs_certificate(serial_number("issuing", 16), CA_NAME, ISSUING_NAME,
                          rsa_key("issuing", 2048),
                          [basic_constraints(True), key_usage(0x06),
                           key_identifier("issuing/ski"),
                           authority_key_identifier("root/ski"), policies(2)])
    cases.append(("issuing_ca", "intermediate CA without SAN",
                  certificate(tbs, "issuing", 512)))

    tbs = tbs_certificate(0x1234, name(("CN", "Legacy CA")), name(("CN", "legacy.example.org")),
                          rsa_key("legacy", 1024), version=False)
    cases.append(("legacy_v1", "version 1, no version element and no extensions",
                  certificate(tbs, "legacy", 128)))

    kinds = [email("admin@example.com"), dns("kinds.example.com"),
             directory(name(("O", "Example Shop"), ("CN", "Directory Entry"))),
             uri("https://kinds.example.com/index.html"), ip([198, 51, 100, 7]),
             registered_id("1.3.6.1.4.1.55555.9"),
             other_name("1.3.6.1.4.1.311.20.2.3", "user@example.com")]
    subject = name(("O", "Example Shop"), ("CN", "kinds.example.com"))
    tbs = tbs_certificate(serial_number("kinds"), ISSUING_NAME, subject, ec_key("kinds"),
                          [basic_constraints(False), san(kinds, critical=True)],
                          algorithm=ECDSA_SHA256)
    cases.append(("san_kinds", "critical SAN with seven kinds of GeneralName",
                  certificate(tbs, "kinds", 72, ECDSA_SHA256)))

    cases.append(("length_mod64_55", "length 55 modulo 64, padding fits one block",
                  padded_leaf("mod55", 64, 55)))
    cases.append(("length_mod64_56", "length 56 modulo 64, padding takes an extra block",
                  padded_leaf("mod56", 64, 56)))
    cases.append(("length_mod64_0", "length a multiple of 64",
                  padded_leaf("mod0", 64, 0)))

    names = [dns(f"host{i:02d}.example.com") for i in range(20)]
    cases.append(("san_twenty", "SAN with 20 names, of which 16 are looked up",
                  leaf("san20", "host00.example.com", names)))

    nested = b"\x04\x03abc"
    for level in range(12):
        nested = tlv(0x30 if level % 2 else 0xA1, nested)
    hidden = b"\x30\x80\x1f\x84\xff\xff\xff\xff"
    cases.append(("deep_extension", "non-SAN extension nested 12 deep, and bad DER "
                  "inside skipped contents", leaf(
                      "deep", "deep.example.com", [dns("deep.example.com")],
                      extra=[opaque_extension("1.3.6.1.4.1.55555.2", nested),
                             opaque_extension("1.3.6.1.4.1.55555.3", hidden)])))

    subject = name(("CN", "forms.example.com"))
    extensions = [key_usage(0x80),
                  extension("2.5.29.17",
                            tlv(0x30, dns("forms.example.com") +
                                tlv(0x82, b"long.example.com", 3) + ip([203, 0, 113, 5]),
                                form=3))]
    issuer = tlv(0x30, name(("CN", "Form CA"))[2:], form=1)
    tbs = tbs_certificate(serial_number("forms", 4), issuer, subject,
                          ec_key("forms"), extensions, algorithm=ECDSA_SHA256,
                          extensions_form=2)
    cases.append(("length_forms", "long-form lengths 0x81 to 0x83 on walked elements",
                  certificate(tbs, "forms", 72, ECDSA_SHA256)))

    big = opaque_extension("1.3.6.1.4.1.55555.4", pseudo_random("big/blob", 15000))
    cases.append(("large_16k", "about 16 KB, a large extension before the SAN", leaf(
        "large", "large.example.com",
        [dns("large.example.com"), dns("www.large.example.com"), uri("https://large.example.com/")],
        key=rsa_key("large", 4096), extra=[big], signature_bytes=512)))

    return cases


def malformed_certificates(base):
    cases = []

    parts = tbs_parts(serial_number("indef"), ISSUING_NAME, name(("CN", "indef.example.com")),
                      ec_key("indef"), algorithm=ECDSA_SHA256)
    parts[5] = b"\x30\x80" + parts[5][2:] + b"\x00\x00"
    cases.append(("bad_indefinite", "indefinite length on the subject",
                  certificate(seq(*parts), "indef", 72, ECDSA_SHA256)))

    names = dns("over.example.com") + b"\x82\x84\x00\x00\x00\x0dover2.example" + \
        dns("over3.example.com")
    cases.append(("bad_overlong", "length 0x84 on the second SAN name", leaf(
        "over", "over.example.com", [names])))

    names = dns("past.example.com") + dns("past2.example.com") + \
        b"\x82\x40" + b"past3.example.com"
    cases.append(("bad_child_past_parent", "third SAN name runs past GeneralNames",
                  leaf("past", "past.example.com", [names])))

    cases.append(("bad_truncated", "certificate cut to 600 bytes", base[:600]))

    parts = tbs_parts(serial_number("tag"), ISSUING_NAME, name(("CN", "tag.example.com")),
                      ec_key("tag"), algorithm=ECDSA_SHA256)
    tbs = seq(*parts, b"\xbf\x21\x02\x01\x00")
    cases.append(("bad_high_tag", "high-tag-number identifier after subjectPublicKeyInfo",
                  certificate(tbs, "tag", 72, ECDSA_SHA256)))

    cases.append(("bad_trailing", "one byte after the Certificate element", base + b"\x00"))

    names = dns("cut.example.com") + b"\x82"
    cases.append(("bad_header_cut", "GeneralNames ends inside a child's header",
                  leaf("cut", "cut.example.com", [names])))

    cases.append(("bad_empty", "entry of length zero", b""))

    return cases


# DER WALKER
class Malformed(Exception):
    pass


def read_header(der, pos, end):
    if pos + 2 > end:
        raise Malformed("header runs past its parent")
    tag = der[pos]
    if tag & 0x1F == 0x1F:
        raise Malformed("high-tag-number identifier")
    first = der[pos + 1]
    if first < 0x80:
        start, size = pos + 2, first
    elif 0x81 <= first <= 0x83:
        count = first - 0x80
        if pos + 2 + count > end:
            raise Malformed("length runs past its parent")
        start = pos + 2 + count
        size = int.from_bytes(der[pos + 2:start], "big")
    else:
        raise Malformed("indefinite or over-long length")
    if start + size > end:
        raise Malformed("element runs past its parent")
    return tag, start, start + size


def children(der, start, end):
    pos = start
    while pos < end:
        tag, content, after = read_header(der, pos, end)
        yield tag, pos, content, after
        pos = after


def walk(der):
    """Returns the walk status and the (kind, encoding) of every finished field."""
    fields = []
    sans = [0]

    def add(kind, encoding):
        if kind == SAN:
            sans[0] += 1
            if sans[0] > SAN_LOOKUPS:
                return
        fields.append((kind, encoding))

    def general_names(start, end):
        for _, pos, _, after in children(der, start, end):
            add(SAN, der[pos:after])

    def extension_value(start, end):
        for number, (_, _, content, after) in enumerate(children(der, start, end)):
            if number == 0:
                general_names(content, after)

    def one_extension(start, end):
        is_san = value_seen = False
        for number, (tag, pos, content, after) in enumerate(children(der, start, end)):
            if number == 0:
                is_san = der[pos:after] == SAN_OID
            elif is_san and tag == 0x04 and not value_seen:
                value_seen = True
                extension_value(content, after)

    def extensions(start, end):
        for number, (_, _, content, after) in enumerate(children(der, start, end)):
            if number == 0:
                for _, _, inner, inner_end in children(der, content, after):
                    one_extension(inner, inner_end)

    def tbs(start, end):
        serial_at = 0
        for number, (tag, pos, content, after) in enumerate(children(der, start, end)):
            if number == 0 and tag == 0xA0:
                serial_at = 1
            elif number == serial_at:
                add(SERIAL, der[pos:after])
            elif number == serial_at + 2:
                add(ISSUER, der[pos:after])
            elif number == serial_at + 4:
                add(SUBJECT, der[pos:after])
            elif number >= serial_at + 6 and tag == 0xA3:
                extensions(content, after)

    try:
        _, content, after = read_header(der, 0, len(der))
        if after != len(der):
            raise Malformed("Certificate does not end at the entry's end")
        for number, (_, _, inner, inner_end) in enumerate(children(der, content, after)):
            if number == 0:
                tbs(inner, inner_end)
        return OK, fields
    except Malformed:
        return MALFORMED, fields


def expected_keys(der):
    status, fields = walk(der)
    sha1 = hashlib.sha1(der).digest()
    sha256 = hashlib.sha256(der).digest()
    keys = [(kind, crc64(encoding)) for kind, encoding in fields]
    keys.append((SHA1, int.from_bytes(sha1[:8], "big")))
    keys.append((SHA256, int.from_bytes(sha256[:8], "big")))
    return status, keys, sha1, sha256


# OUTPUT FILES
BANNER = "// Written by tests/cases/gen_cases.py, do not edit."


def certificate_file(cases):
    lines = [BANNER]
    for label, note, der in cases:
        lines.append(f"// {label}: {note}, {len(der)} bytes")
        body = len(der).to_bytes(3, "big") + der
        for offset in range(0, len(body), 16):
            lines.append(" ".join(f"{b:02x}" for b in body[offset:offset + 16]))
    lines.append("// end of list")
    lines.append(" ".join(f"{b:02x}" for b in END_MARKER.to_bytes(3, "big")))
    return "\n".join(lines) + "\n"


def word(kind, value):
    return f"{kind:x}{value:064x}"


def key_file(cases):
    lines = [BANNER]
    for label, _, der in cases:
        status, keys, sha1, sha256 = expected_keys(der)
        lines.append(f"// {label}: {'OK' if status == OK else 'MALFORMED'}, {len(keys)} keys")
        lines.append(word(HEADER_KIND, (status << 56) | (len(keys) << 48) | len(der)))
        lines += [word(kind, key) for kind, key in keys]
        lines.append(word(SHA1_DIGEST_KIND, int.from_bytes(sha1, "big")))
        lines.append(word(SHA256_DIGEST_KIND, int.from_bytes(sha256, "big")))
    lines.append("// end of list")
    lines.append(word(HEADER_KIND, END_MARKER))
    return "\n".join(lines) + "\n"


# MUTANTS
def mutants(cases, count, seed):
    """Random edits of the smaller well-formed certificates, for a walker comparison."""
    rng = random.Random(seed)
    sources = [der for label, _, der in cases if not label.startswith("bad_") and len(der) < 2000]
    out = []
    for number in range(count):
        der = bytearray(rng.choice(sources))
        for _ in range(rng.randint(1, 3)):
            at = rng.randrange(len(der))
            edit = rng.randrange(6)
            if edit == 0:
                der[at] = rng.randrange(256)
            elif edit == 1:
                der[at] = rng.choice([0x80, 0x81, 0x82, 0x83, 0x84, 0x1F, 0x3F, 0xBF, 0x00])
            elif edit == 2:
                der.insert(at, rng.randrange(256))
            elif edit == 3 and len(der) > 1:
                del der[at]
            elif edit == 4:
                der = der[:at]
            else:
                der[at] ^= 1 << rng.randrange(8)
            if not der:
                der = bytearray(b"\x30")
        out.append((f"mutant_{number}", "random edit", bytes(der)))
    return out


# SELF CHECKS
def self_check(cases):
    assert crc64(b"123456789") == 0x995DC9BBDF1939FA
    assert crc64(b"") == 0
    expected = {
        "leaf_ec_small": OK, "san_twenty": OK, "deep_extension": OK, "length_forms": OK,
        "bad_indefinite": MALFORMED, "bad_overlong": MALFORMED, "bad_truncated": MALFORMED,
        "bad_child_past_parent": MALFORMED, "bad_high_tag": MALFORMED,
        "bad_trailing": MALFORMED, "bad_header_cut": MALFORMED, "bad_empty": MALFORMED,
    }
    field_kinds = {
        "legacy_v1": [SERIAL, ISSUER, SUBJECT],
        "root_rsa4096": [SERIAL, ISSUER, SUBJECT],
        "san_kinds": [SERIAL, ISSUER, SUBJECT] + [SAN] * 7,
        "san_twenty": [SERIAL, ISSUER, SUBJECT] + [SAN] * 16,
        "length_forms": [SERIAL, ISSUER, SUBJECT] + [SAN] * 3,
        "bad_indefinite": [SERIAL, ISSUER],
        "bad_overlong": [SERIAL, ISSUER, SUBJECT, SAN],
        "bad_child_past_parent": [SERIAL, ISSUER, SUBJECT, SAN, SAN],
        "bad_truncated": [],
        "bad_high_tag": [SERIAL, ISSUER, SUBJECT],
        "bad_trailing": [],
        "bad_header_cut": [SERIAL, ISSUER, SUBJECT, SAN],
        "bad_empty": [],
    }
    sizes = [len(der) for _, _, der in cases]
    for label, _, der in cases:
        status, fields = walk(der)
        if label in expected and status != expected[label]:
            raise AssertionError(f"{label}: walk status {status}")
        if not label.startswith("bad_") and status != OK:
            raise AssertionError(f"{label}: walk status {status}")
        if label in field_kinds and [k for k, _ in fields] != field_kinds[label]:
            raise AssertionError(f"{label}: fields {[k for k, _ in fields]}")
    lengths = {label: len(der) for label, _, der in cases}
    assert lengths["length_mod64_56"] % 64 == 56
    assert 15000 < lengths["large_16k"] < 17500
    assert min(s for s in sizes if s) < 400
    return sizes


def main():
    parser = argparse.ArgumentParser(
        description="Writes the certificate test cases and their expected keys.")
    parser.add_argument("--out", type=pathlib.Path, default=HERE,
                        help="folder for certificates.hex and keys.hex")
    parser.add_argument("--mutants", type=int, default=0, metavar="N",
                        help="write N random edits of the certificates instead of the cases")
    parser.add_argument("--seed", type=int, default=1, help="seed of the edits")
    args = parser.parse_args()

    good = good_certificates()
    cases = good + malformed_certificates(good[0][2])
    sizes = self_check(cases)
    if args.mutants:
        cases = mutants(cases, args.mutants, args.seed)
        sizes = [len(der) for _, _, der in cases]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "certificates.hex").write_text(certificate_file(cases))
    (args.out / "keys.hex").write_text(key_file(cases))
    print(f"{len(cases)} certificates, {sum(sizes)} bytes, "
          f"{min(sizes)} to {max(sizes)} bytes each, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
