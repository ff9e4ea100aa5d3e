import argparse
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree


# The kit's deck, run over the whole die, stands in for the windows that the sign-off's draws do not reach.
# A marker fails unless its rule is one that the sign-off's own draws on the same layout met and passed as a
# rule that stock blocks break too. Rules that the sign-off's deck does not run are listed, not judged.
def fail(text):
    print("drc die: FAIL, %s" % text)
    sys.exit(1)


def categories_and_counts(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s (%s)" % (path, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("%s has no categories or no items" % path)
    # The kit's deck gives M1.S.2 a blank name, so a blank name takes the rule from its description.
    names = {}
    for category in categories:
        raw = category.findtext("name") or ""
        name = raw.strip("' ") or (category.findtext("description") or "").split(" :")[0].strip()
        if not name:
            fail("a rule with neither name nor description in %s" % path)
        names[raw.strip("'")] = name
    counts = {}
    for item in items:
        raw = (item.findtext("category") or "").strip("'")
        if raw not in names:
            fail("a marker of an unknown rule '%s' in %s" % (raw, path))
        counts[names[raw]] = counts.get(names[raw], 0) + 1
    return set(names.values()), counts


def draw_rules(folder):
    reports = sorted(glob.glob(os.path.join(folder, "drc", "window*.lyrdb")))
    listing = os.path.join(folder, "drc", "violations.txt")
    if not reports or not os.path.isfile(listing):
        fail("no window report or no violations.txt in %s/drc" % folder)
    rules = set()
    for report in reports:
        names, _ = categories_and_counts(report)
        rules |= names
    stock = set()
    for line in open(listing):
        words = line.split()
        if len(words) == 5:
            stock.add(words[0])
        elif words:
            fail("unparsed line in %s: %s" % (listing, line.strip()))
    return rules, stock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the deck's report over the whole die")
    parser.add_argument("--log", required=True, help="the deck's log, which must end as finished")
    parser.add_argument("--draws", nargs="+", required=True, help="sign-off output folders of passed DRC draws")
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        fail("no log %s" % args.log)
    if "exit 0" not in open(args.log).read().split("\n")[-2:]:
        fail("the deck did not finish with exit 0 (%s)" % args.log)
    names, counts = categories_and_counts(args.report)
    if len(names) < 100:
        fail("only %d rules in %s" % (len(names), args.report))

    signoff_rules = set()
    stock = set()
    for folder in args.draws:
        rules, found = draw_rules(folder)
        signoff_rules |= rules
        stock |= found
    print("rules run by the sign-off's deck: %d, of which stock rules met in its draws: %d" % (
        len(signoff_rules), len(stock)))
    print("rules of the kit's deck over the whole die: %d, with markers in %d" % (len(names), len(counts)))

    failing = []
    for rule in sorted(counts):
        if rule not in signoff_rules:
            state = "not run by the sign-off, not judged"
        elif rule in stock:
            state = "stock"
        else:
            state = "FAIL"
            failing.append(rule)
        print("%-22s %8d  %s" % (rule, counts[rule], state))
    if failing:
        fail("markers in %d rules outside the stock ones: %s" % (len(failing), ", ".join(failing)))
    print("drc die: PASS, %d markers, all in stock rules or in rules that the sign-off does not run" % sum(
        counts.values()))


if __name__ == "__main__":
    main()
