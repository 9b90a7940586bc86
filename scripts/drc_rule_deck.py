#!/usr/bin/env python3
# DRC rule deck cut
import fnmatch
import re
import sys

ASSIGN = re.compile(r'^([A-Za-z_]\w*) = (.+)$')
BLOCK_START = re.compile(r'^\s*-> ')
BLOCK_END = re.compile(r'^\s*end\.\(\)\.output\("([^"]+)"')
NAME = re.compile(r'\b[A-Za-z_]\w*\b')
WRAPPER = re.compile(r'^\s*(if \$\w+|unless \$\w+|end)\s*$')


def fail(message):
    print(f'drc_rule_deck: {message}', file=sys.stderr)
    sys.exit(1)


# Keep the named rules of the kit's maximal deck and the derivations that they need
# The deck derives every layer before its first rule, so a run of a few rules
# would still compute them all. A rule may be a pattern, and the rules after
# --except are left out. The switches around a rule's block are dropped.
# --tiles SIZE BORDER runs the deck flat in tiles of SIZE um with BORDER um
# of context round each, on the deck's thread count.
def main(argv):
    if len(argv) < 4:
        fail('usage: drc_rule_deck.py DECK OUT RULE [RULE ...] [--except PATTERN ...]')
    deck, out, args = argv[1], argv[2], argv[3:]
    tiles = None
    if '--tiles' in args:
        at = args.index('--tiles')
        tiles = args[at + 1:at + 3]
        args = args[:at] + args[at + 3:]
    patterns, exceptions = args, []
    if '--except' in args:
        at = args.index('--except')
        patterns, exceptions = args[:at], args[at + 1:]
    lines = open(deck, encoding='utf-8').read().split('\n')

    # The derivations start after the line that records the start time.
    try:
        start = next(i for i, l in enumerate(lines) if l.startswith('$start_time = Time.now'))
    except StopIteration:
        fail('no "$start_time = Time.now" line in the deck')
    first_rule = next((i for i in range(start + 1, len(lines)) if BLOCK_START.match(lines[i])), None)
    if first_rule is None:
        fail('no rule block after the derivations')
    try:
        epilogue = next(i for i, l in enumerate(lines) if l.startswith('puts("Number of DRC errors'))
    except StopIteration:
        fail('no closing "Number of DRC errors" line in the deck')

    derivations = []  # (name, line)
    for i in range(start + 1, first_rule):
        line = lines[i]
        if not line.strip():
            continue
        m = ASSIGN.match(line)
        if not m:
            fail(f'line {i + 1} of the derivations is not an assignment: {line[:80]}')
        derivations.append((m.group(1), line))

    blocks = {}  # rule name -> text of its blocks (a few rules have several)
    i = first_rule
    while i < epilogue:
        line = lines[i]
        if BLOCK_START.match(line):
            j = i
            while j < epilogue and not BLOCK_END.match(lines[j]):
                j += 1
            if j == epilogue:
                fail(f'rule block at line {i + 1} has no output line')
            name = BLOCK_END.match(lines[j]).group(1)
            blocks.setdefault(name, []).append('\n'.join(lines[i:j + 1]))
            i = j + 1
            continue
        if line.strip() and not WRAPPER.match(line):
            fail(f'line {i + 1} among the rules is not understood: {line[:80]}')
        i += 1

    missing = [p for p in patterns + exceptions if not fnmatch.filter(blocks, p)]
    if missing:
        fail('rules not in the deck: ' + ', '.join(missing))
    wanted = [r for r in blocks
              if any(fnmatch.fnmatchcase(r, p) for p in patterns)
              and not any(fnmatch.fnmatchcase(r, p) for p in exceptions)]

    defined = {name for name, _ in derivations}
    line_of = dict(derivations)
    needed = set()
    todo = set()
    for rule in wanted:
        todo |= set(NAME.findall('\n'.join(blocks[rule]))) & defined
    while todo:
        name = todo.pop()
        if name in needed:
            continue
        needed.add(name)
        todo |= (set(NAME.findall(line_of[name].split(' = ', 1)[1])) & defined) - needed

    kept = [line for name, line in derivations if name in needed]
    preamble = lines[:start + 1]
    if tiles:
        # Switch to flat tiles with borders wider than any rule's reach
        at = next((i for i, l in enumerate(preamble) if l.startswith('setup_run_mode($run_mode)')), None)
        if at is None:
            fail('no "setup_run_mode($run_mode)" line in the deck')
        preamble = preamble[:at + 1] + [f'tiles({float(tiles[0])}.um)', f'tile_borders({float(tiles[1])}.um)',
                                        'threads($threads.to_i)', 'logger.info("tiled mode")'] + preamble[at + 1:]
    text = '\n'.join(preamble) + '\n'
    text += f'# Run-time cut of {deck} to {len(wanted)} rules: {", ".join(wanted)},\n'
    text += f'# written by scripts/drc_rule_deck.py: {len(kept)} of {len(derivations)} derivations kept.\n'
    text += '\n'.join(kept) + '\n'
    text += '\n'.join(b for r in wanted for b in blocks[r]) + '\n\n'
    text += '\n'.join(lines[epilogue:])
    with open(out, 'w', encoding='utf-8') as f:
        f.write(text)
    print(f'drc_rule_deck: {out}: {len(wanted)} rules ({" ".join(wanted[:6])}{" ..." if len(wanted) > 6 else ""}), '
          f'{len(kept)} of {len(derivations)} derivations')


if __name__ == '__main__':
    main(sys.argv)
