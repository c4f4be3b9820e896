# The drain wrapper without its hold on build, so a build may meet a commit, which the manager never sends.
s/^  assign tile_build = build \&\& !tile_commit \&\& !last_commit_q;$/  assign tile_build = build;/
