"""Clock-trunk case opening"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from clock_reports import read_report  # noqa: E402
from clock_trunks import Trunk, find_net, trunk_nets  # noqa: E402


class TrunkCase:
    """A case run as DATABASE.odb CLOCK_TREE_REPORT.tsv TARGET, with its database read."""

    def __init__(self, arguments):
        self.database_path, self.report, self.target = arguments[1], arguments[2], arguments[3]
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, self.database_path)
        self.block = self.database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def routed_trunks(self):
        """(name, net, Trunk) for every trunk net of the report that has a wire, in name order."""
        _, rows = read_report(self.report)
        for name in sorted(name for names in trunk_nets(rows).values() for name in names):
            net = find_net(self.block, name)
            if net is not None and net.getWire() is not None:
                yield name, net, Trunk("", name, net, self.dbu)
