# Registers one to one with the RTL (ORFS canonicalize hook)

# Every flop of a process inherits the keep attribute, so that opt_merge
# leaves apart registers whose next states are equal (a staging lane's
# next_row and the high bits of its next_word) and each flop keeps its name.
setattr -set keep 1 p:*

# Commit release block
# chunk_offset and commit_offset, and chunk_length and commit_length, load the
# same values at every release. The block is left to opt_merge, which keeps
# one flop of each pair, because the RTL model of the sign-off comparison
# merges the pairs as well. Kept apart, they differ from that model at the
# offset table's write data until the first release.
set release_block [split [string trim [tee -q -s result.string select -list {p:*asp_commit.v:1270$*}]] "\n"]
if {[llength $release_block] != 1} {
    error "asp_commit.v: the release block no longer starts at line 1270"
}
setattr -unset keep {p:*asp_commit.v:1270$*}
