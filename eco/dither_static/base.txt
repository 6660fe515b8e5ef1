# The 1.2 base of the release: its commit, and the SHA-256 of the sfs.def
# that release 1.2's MANIFEST.txt lists
commit f80b8cf8fdb737e234f78df98ee361fbb0861315
sfs.def c1e49c6fa60c0d14b907382c7373da74d9d9565386c08a9ae8608f03ddd3c0e9
