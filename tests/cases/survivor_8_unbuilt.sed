# The drain wrapper without its built condition, so a commit may copy a calendar that no build completed.
s/^    \.commit      (commit \&\& built),$/    .commit      (commit),/
