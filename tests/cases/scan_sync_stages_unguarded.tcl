# Chain ends chosen with the synchronizer guard off and synchronizer stages preferred as ends.
# The stage's final check must fail on every chain that then ends on a synchronizer stage.
set guard_sync_stages 0
set prefer_sync_ends 1
