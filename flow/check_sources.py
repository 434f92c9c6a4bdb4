"""Compare the power sources of the top's sign-off configuration with those that the grid stage writes.

The grid stage (flow/pdn_flexe_shim.tcl) writes the points of the bumps' pins to power_sources.toml, and
signoff/flexe_shim.toml carries a copy of them. The check fails when the two differ in any net or point,
or when either file has no sources.
"""
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    found = data.get("power", data).get("sources", {})
    if not found:
        raise SystemExit(f"FAIL check-sources: no power sources in {path}")
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


def main():
    configuration, written = sys.argv[1:3]
    expected = sources(written)
    given = sources(configuration)
    failed = False
    for net in sorted(set(expected) | set(given)):
        want = expected.get(net, [])
        have = given.get(net, [])
        if want != have:
            failed = True
            print(f"FAIL check-sources: {net}: {len(have)} points in {configuration}, {len(want)} in {written}, "
                  f"{len(set(have) ^ set(want))} differ")
    if failed:
        sys.exit(1)
    print(f"PASS check-sources: {sum(len(v) for v in expected.values())} points of "
          f"{', '.join(sorted(expected))} equal in {configuration} and {written}")


if __name__ == "__main__":
    main()
