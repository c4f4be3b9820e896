# The drain wrapper without its built condition, so a commit may copy a calendar that no build completed.
s/^  assign tile_commit = commit \&\& built;$/  assign tile_commit = commit;/
