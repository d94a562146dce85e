# ============================================================================
# case_formats.py
# Framings, block types, truncation and format errors
# ============================================================================

import random

from builder import (ATTACK_PATTERNS, BAD_DISTANCE, FAR_DISTANCE, FORMAT, TRAILING, TRUNCATED, Block, Case,
                     Planned, encoded, frame, http_text, interleave, python_zlib, random_tokens, token_blocks)
from deflate_writer import deflate, token_bytes

PADDING = b"\x00\x5a\xa5\xff\x00\x5a"


def literal_lengths_for(symbols, length):
    lengths = [0] * 286
    for symbol in symbols:
        lengths[symbol] = length
    return lengths


def with_padding(planned):
    planned.stream += PADDING
    return planned


def error_after(rng, text_source, blocks_after, reason, label, lead=b""):
    """Valid literals and copies, then blocks that end in an error after the
    bytes in lead."""
    tokens = random_tokens(rng, text_source, rng.randint(50, 400))
    first = Block(rng.choice(["fixed", "dynamic"]), tokens)
    raw = deflate([first] + blocks_after) + PADDING
    return Planned(raw, token_bytes(tokens) + lead, reason, label=label)


# ----------------------------------------------------------------------------
# Valid bodies
# ----------------------------------------------------------------------------

def python_stream(rng, text_source):
    framing = rng.choice(["raw", "zlib", "gzip"])
    plain = text_source(rng, rng.randint(200, 3000))
    return Planned(python_zlib(plain, framing, rng.choice([0, 1, 6, 9])), plain, label=f"zlib {framing}")


def mixed_blocks(rng, text_source):
    tokens = random_tokens(rng, text_source, rng.randint(300, 2500))
    blocks = token_blocks(rng, tokens, ("stored", "fixed", "dynamic"), rng.randint(1, 5))
    framing = rng.choice(["raw", "zlib", "gzip"])
    return encoded(blocks, framing, label=f"mixed blocks {framing}")


def gzip_fields(rng, text_source):
    tokens = random_tokens(rng, text_source, rng.randint(200, 1500))
    options = {}
    if rng.random() < 0.7:
        options["extra"] = bytes(rng.randrange(256) for _ in range(rng.randint(0, 40)))
    if rng.random() < 0.7:
        options["name"] = b"body-%d.html" % rng.randint(0, 999)
    if rng.random() < 0.7:
        options["comment"] = b"captured at the edge"
    options["header_crc"] = rng.random() < 0.5
    return encoded(token_blocks(rng, tokens), "gzip", label="gzip fields", **options)


def gzip_flag_set(rng, text_source, flags):
    """One gzip body with exactly the optional fields in flags, the bits of
    FLG (FHCRC 0x02, FEXTRA 0x04, FNAME 0x08, FCOMMENT 0x10)."""
    tokens = random_tokens(rng, text_source, rng.randint(60, 300))
    options = {"header_crc": bool(flags & 0x02), "mtime": rng.randrange(1 << 32)}
    if flags & 0x04:
        options["extra"] = bytes(rng.randrange(256) for _ in range(rng.randint(1, 12)))
    if flags & 0x08:
        options["name"] = b"page-%d.js" % rng.randint(0, 99)
    if flags & 0x10:
        options["comment"] = b"mirror"
    return encoded(token_blocks(rng, tokens), "gzip", label=f"gzip flags {flags:02x}", **options)


def stored_only(rng, text_source):
    plain = text_source(rng, rng.randint(0, 1200))
    cuts = sorted(rng.randint(0, len(plain)) for _ in range(rng.randint(0, 3)))
    pieces = [plain[start:end] for start, end in zip([0] + cuts, cuts + [len(plain)])]
    blocks = [Block("stored", list(piece)) for piece in pieces]
    blocks[-1].final = True
    return encoded(blocks, rng.choice(["raw", "zlib"]), label="stored blocks")


def empty_stream(rng, text_source):
    blocks = [Block("fixed", []), Block("stored", []), Block("dynamic", [65], final=False),
              Block("fixed", [], final=True)]
    return encoded(blocks[rng.randint(0, 2):], label="empty blocks")


def longest_codes(rng, text_source):
    symbols = [ord(c) for c in "etaoinshrdlcumw"] + [256]
    lengths = literal_lengths_for([], 0)
    for rank, symbol in enumerate(symbols):
        lengths[symbol] = min(rank + 1, 15)
    tokens = [rng.choice(symbols[:15]) for _ in range(rng.randint(100, 400))]
    tokens += [symbols[14]] * 3
    block = Block("dynamic", tokens, final=True, literal_lengths=lengths[:257])
    return encoded([block], label="15-bit codes")


def incomplete_literal_code(rng, text_source):
    lengths = literal_lengths_for([ord("a"), ord("b"), 256], 2)
    tokens = [rng.choice(b"ab") for _ in range(rng.randint(20, 80))]
    planned = encoded([Block("dynamic", tokens, final=True, literal_lengths=lengths[:257])],
                      label="incomplete literal code")
    planned.zlib_check = False
    return planned


def single_distance_code(rng, text_source):
    tokens = list(text_source(rng, 40)) + [(rng.randint(3, 100), 7)] * rng.randint(1, 5)
    return encoded([Block("dynamic", tokens, final=True)], label="one distance code")


def every_code_length_code(rng, text_source):
    tokens = random_tokens(rng, text_source, 300)
    return encoded([Block("dynamic", tokens, final=True, code_length_count=19)], label="HCLEN 19")


def repeat_across_boundary(rng, text_source):
    tokens = list(text_source(rng, 60)) + [(3, 10), (4, 12), (5, 20)]
    block = Block("dynamic", tokens, final=True)
    literal_counts = [0] * 286
    for token in tokens:
        if isinstance(token, int):
            literal_counts[token] = 1
    used_lengths = {257, 258, 259}
    lengths = [0] * 286
    for symbol in range(286):
        if literal_counts[symbol] or symbol == 256 or symbol in used_lengths:
            lengths[symbol] = 6
    block.literal_lengths = lengths
    block.distance_lengths = [0, 0, 0, 0, 0, 0, 6, 6, 6, 0]
    planned = encoded([block], label="repeat across boundary")
    planned.zlib_check = False
    return planned


# ----------------------------------------------------------------------------
# Trailing data and missing trailers
# ----------------------------------------------------------------------------

def second_gzip_member(rng, text_source):
    first = text_source(rng, rng.randint(100, 800))
    second = text_source(rng, rng.randint(10, 100))
    stream = python_zlib(first, "gzip", 6) + python_zlib(second, "gzip", 6)
    return Planned(stream, first, TRAILING, label="two gzip members")


def bytes_after_end(rng, text_source):
    framing = rng.choice(["raw", "zlib", "gzip"])
    plain = text_source(rng, rng.randint(100, 800))
    stream = python_zlib(plain, framing, 6) + bytes(rng.randint(1, 20))
    return Planned(stream, plain, TRAILING, label=f"bytes after {framing} end")


def short_trailer(rng, text_source):
    framing = rng.choice(["zlib", "gzip"])
    plain = text_source(rng, rng.randint(100, 800))
    stream = python_zlib(plain, framing, 6)
    return Planned(stream[:-rng.randint(1, 4 if framing == "zlib" else 8)], plain, label=f"short {framing} trailer")


# ----------------------------------------------------------------------------
# Truncated bodies
# ----------------------------------------------------------------------------

def truncated_stream(rng, text_source):
    framing = rng.choice(["raw", "zlib", "gzip"])
    plain = text_source(rng, rng.randint(500, 3000))
    stream = python_zlib(plain, framing, 6)
    return Planned(stream[:rng.randint(len(stream) // 4, len(stream) * 3 // 4)], None, TRUNCATED,
                   label=f"truncated {framing}")


def truncated_header(rng, text_source):
    tokens = random_tokens(rng, text_source, 500)
    stream = deflate([Block("dynamic", tokens, final=True)])
    return Planned(stream[:rng.randint(1, 6)], b"", TRUNCATED, label="truncated dynamic header")


def truncated_stored(rng, text_source):
    plain = text_source(rng, rng.randint(100, 600))
    stream = deflate([Block("stored", list(plain), final=True)])
    keep = rng.randint(5, len(stream) - 1)
    return Planned(stream[:keep], plain[:keep - 5], TRUNCATED, label="truncated stored block")


def missing_final_block(rng, text_source):
    plain = text_source(rng, rng.randint(50, 400))
    stream = deflate([Block("stored", list(plain))])
    return Planned(stream, plain, TRUNCATED, label="no final block")


def truncated_gzip_name(rng, text_source):
    plain = text_source(rng, 200)
    stream = frame(python_zlib(plain, "raw", 6), plain, "gzip", name=b"a-long-file-name.txt")
    return Planned(stream[:rng.randint(10, 25)], b"", TRUNCATED, label="truncated gzip name")


def tiny_bodies(rng, text_source, kind=None):
    bodies = {"empty": (b"", "empty body"), "one byte": (b"\x03", "one byte"),
              "magic": (b"\x1f\x8b", "gzip magic only")}
    stream, label = bodies[kind or rng.choice(sorted(bodies))]
    return Planned(stream, b"", TRUNCATED, label=label)


# ----------------------------------------------------------------------------
# Format errors
# ----------------------------------------------------------------------------

def reserved_block(rng, text_source):
    return error_after(rng, text_source, [Block("reserved", final=True)], FORMAT, "block type 3")


def stored_length_mismatch(rng, text_source):
    block = Block("stored", list(text_source(rng, 30)), final=True, stored_inverse=0x1234)
    return error_after(rng, text_source, [block], FORMAT, "stored LEN and NLEN")


def repeat_without_previous(rng, text_source):
    sequence = [(16, 1), (8, 0)]
    block = Block("dynamic", [], final=True, literal_lengths=literal_lengths_for(range(257), 9)[:257],
                  code_length_sequence=sequence, end_of_block=False)
    return error_after(rng, text_source, [block], FORMAT, "repeat without previous length")


def repeat_past_end(rng, text_source):
    sequence = [(8, 0), (18, 127), (18, 127), (18, 127)]
    block = Block("dynamic", [], final=True, literal_lengths=literal_lengths_for(range(257), 9)[:257],
                  code_length_sequence=sequence, end_of_block=False)
    return error_after(rng, text_source, [block], FORMAT, "repeat past the end")


def oversubscribed(rng, text_source, which=None):
    which = which or rng.choice(["code length", "literal", "distance"])
    block = Block("dynamic", [], final=True, end_of_block=False)
    block.literal_lengths = literal_lengths_for(range(257), 9)[:257]
    block.literal_lengths[256] = 8
    if which == "code length":
        block.code_length_lengths = [1] * 19
        block.code_length_sequence = [("bits", (0, 8))]
    elif which == "literal":
        block.literal_lengths = literal_lengths_for([65, 66, 67, 256], 1)[:257]
        block.code_length_lengths = [0] * 19
        for symbol in (0, 1, 17, 18):
            block.code_length_lengths[symbol] = 2
    else:
        block.distance_lengths = [1, 1, 1]
    return error_after(rng, text_source, [block], FORMAT, f"over-subscribed {which} code")


def no_end_of_block(rng, text_source):
    lengths = literal_lengths_for([65, 66], 1)[:257]
    block = Block("dynamic", [], final=True, literal_lengths=lengths, end_of_block=False)
    return error_after(rng, text_source, [block], FORMAT, "no end-of-block code")


def symbol_out_of_range(rng, text_source, symbol=None):
    symbol = symbol or rng.choice([286, 287, 30, 31])
    kind = "literal" if symbol > 255 else "distance"
    lead = text_source(rng, rng.randint(0, 20))
    tokens = list(lead)
    if kind == "literal":
        tokens.append(("literal_symbol", symbol))
    else:
        tokens += [("literal_symbol", 257), ("distance_symbol", symbol)]
    block = Block("fixed", tokens, final=True, end_of_block=False)
    return error_after(rng, text_source, [block], FORMAT, f"{kind} symbol {symbol}", lead)


def unused_code_point(rng, text_source, kind=None):
    kind = kind or rng.choice(["literal", "distance"])
    if kind == "literal":
        lead = b"AB"
        block = Block("dynamic", [65, 66, ("bits", 3, 2)], final=True, end_of_block=False,
                      literal_lengths=literal_lengths_for([65, 66, 256], 2)[:257])
    else:
        lead = b"A"
        lengths = literal_lengths_for([65, 66, 256, 257], 2)[:258]
        block = Block("dynamic", [65, ("literal_symbol", 257)], final=True, end_of_block=False,
                      literal_lengths=lengths, distance_lengths=[0])
    return error_after(rng, text_source, [block], FORMAT, f"unused {kind} code point", lead)


def header_errors(rng, text_source, kind=None):
    plain = text_source(rng, 300)
    raw = python_zlib(plain, "raw", 6)
    if (kind or rng.choice(["fdict", "method"])) == "fdict":
        return Planned(frame(raw, plain, "zlib", dictionary=True) + PADDING, b"", FORMAT, label="zlib FDICT")
    return Planned(frame(raw, plain, "gzip", method=7) + PADDING, b"", FORMAT, label="gzip CM 7")


def zlib_windows(rng, text_source, window_bits=None):
    window_bits = window_bits or rng.randint(8, 15)
    tokens = random_tokens(rng, text_source, rng.randint(100, 600), max_distance=200)
    return encoded(token_blocks(rng, tokens), "zlib", label=f"zlib CINFO {window_bits - 8}",
                   window_bits=window_bits, level=rng.randint(0, 3))


def not_zlib_is_raw(rng, text_source, kind=None):
    """Headers that fail the zlib test start a stored block instead. The
    bytes after the first one are the block's LEN and NLEN."""
    heads = {"check": (b"\x78\x9d\x00\x62\xff", 157), "window": (b"\x88\x1c\x00\xe3\xff", 28)}
    kind = kind or rng.choice(sorted(heads))
    head, length = heads[kind]
    lead = text_source(rng, length)
    tail = random_tokens(rng, text_source, 200)
    stream = head + lead + deflate([Block("fixed", tail, final=True)])
    return Planned(stream, lead + token_bytes(tail), label=f"bad zlib {kind} read as raw")


def far_distance(rng, text_source):
    plain = text_source(rng, 9000)
    blocks = [Block("stored", list(plain)), Block("fixed", [(rng.randint(3, 258), rng.randint(8193, 9000))],
                                                 final=True)]
    return Planned(deflate(blocks) + PADDING, plain, FAR_DISTANCE, label="distance over 8192")


def bad_distance(rng, text_source, lead=None):
    tokens = list(text_source(rng, rng.randint(0, 200) if lead is None else lead))
    distance = len(tokens) + rng.randint(1, 50)
    tokens.append((rng.randint(3, 20), distance))
    stream = deflate([Block(rng.choice(["fixed", "dynamic"]), tokens, final=True)]) + PADDING
    return Planned(stream, token_bytes(tokens[:-1]), BAD_DISTANCE, label="distance over produced")


VALID = [python_stream, mixed_blocks, gzip_fields, stored_only, empty_stream, longest_codes,
         incomplete_literal_code, single_distance_code, every_code_length_code, repeat_across_boundary,
         not_zlib_is_raw, zlib_windows, short_trailer]
ENDINGS = [second_gzip_member, bytes_after_end, truncated_stream, truncated_header, truncated_stored,
           missing_final_block, truncated_gzip_name, tiny_bodies]
ERRORS = [reserved_block, stored_length_mismatch, repeat_without_previous, repeat_past_end, oversubscribed,
          no_end_of_block, symbol_out_of_range, unused_code_point, header_errors, bad_distance]


def build():
    rng = random.Random(0xF0F0)
    case = Case("formats", ATTACK_PATTERNS)
    plan = [(maker, {}) for maker in VALID + ENDINGS + ERRORS]
    plan += [(python_stream, {})] * 3 + [(gzip_fields, {})] * 3 + [(mixed_blocks, {})] * 2
    plan += [(truncated_stream, {})] * 2
    plan += [(tiny_bodies, {"kind": kind}) for kind in ("empty", "one byte", "magic")]
    plan += [(oversubscribed, {"which": which}) for which in ("code length", "literal", "distance")]
    plan += [(symbol_out_of_range, {"symbol": symbol}) for symbol in (286, 287, 30, 31)]
    plan += [(unused_code_point, {"kind": kind}) for kind in ("literal", "distance")]
    plan += [(header_errors, {"kind": kind}) for kind in ("fdict", "method")]
    plan += [(bad_distance, {"lead": lead}) for lead in (0, 1, 150)]
    plan += [(zlib_windows, {"window_bits": bits}) for bits in range(8, 16)]
    plan += [(not_zlib_is_raw, {"kind": kind}) for kind in ("check", "window")]
    bodies = [maker(rng, http_text, **options) for maker, options in plan]
    bodies.append(far_distance(rng, http_text))

    modes = ["full", "random", "ragged"]
    flows = [0x0000, 0xFFFF] + [0x1000 + 17 * index for index in range(len(bodies))]
    for index, planned in enumerate(bodies):
        mode = modes[index % 3]
        case.add(case.body(planned, flows[index], rng, mode, idle=3 if index % 4 == 0 else 0))

    # Every combination of the optional gzip fields on every engine. The two
    # bodies of a pair are interleaved, so the second start finds the first
    # engine open and goes to the next one.
    for flags in range(0, 0x20, 2):
        pair = [case.body(gzip_flag_set(rng, http_text, flags), 0x1800 + 2 * flags + offset, rng, "full")
                for offset in range(2)]
        case.add(interleave(pair))
    return case
