diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -156,7 +156,8 @@
 0           ``TICK_DIV``       15        bits [7:0]: a tick is TICK_DIV + 1 ``clk_core`` cycles. A write
                                          applies to the tick in progress, which ends once it has lasted
                                          the new TICK_DIV + 1 cycles, or at the next edge if it already has
-1           ``CHANNEL_ENABLE`` 4'b1111   bits [3:0]: a channel with its bit at 0 issues no new command
+1           ``CHANNEL_ENABLE`` 4'b1111   bits [3:0]: a channel with its bit at 0 makes no new grant
+                                         and takes no new LINE or PAGE
 2           ``PAGE_SHARE``     192       bits [8:0]: most request-table entries that PAGE requests may hold
 =========== ================== ========= =======================================================
 
@@ -185,6 +186,9 @@
 REJECT       3      FULL: the die's queue for that kind of request is full, or a PAGE
                     would take more than ``PAGE_SHARE`` table entries
 REJECT       4      RANGE: a PAGE with ``line + last`` above 255, or a LINE with ``last`` not 0
+REJECT       5      DISABLED: the channel's ``CHANNEL_ENABLE`` bit is 0
+REJECT       6      TABLE_FULL: the request table has no free entry while a
+                    ``CHANNEL_ENABLE`` bit is 0
 ERROR        1      BAD_KIND: unknown packet kind (channel, die and plane copied from the packet)
 ERROR        2      NO_DIE: LOAD or UNLOAD for a die at or above ``DIES``
 ERROR        3      LOADED: LOAD for a plane that is loaded or not yet released
@@ -204,17 +208,22 @@
 wait for RELEASE before it senses a new page into the register.
 
 When a request has several faults, the first of these answers it: RANGE,
-FULL for ``PAGE_SHARE`` (both decided by the ingress without a table entry),
-NO_DIE, NOT_LOADED, FULL for the die's queue.
+DISABLED, FULL for ``PAGE_SHARE``, TABLE_FULL (these four decided by the
+ingress without a table entry), NO_DIE, NOT_LOADED, FULL for the die's queue.
 
 A rejected request never takes a table entry for longer than it takes to
 answer, and never waits behind other requests. When ``DIES`` is 16, every
 4-bit die value is a real die and neither NO_DIE code can occur.
 
 Responses from different channels come in any order. Responses caused by one
-channel come in the order that channel produced them. A REJECT caused by the
-ingress (PAGE_SHARE, RANGE decided at the ingress) and an ERROR for BAD_KIND
-or BAD_CONFIG come in link order with respect to each other.
+channel's partition come in the order that partition produced them. A REJECT
+decided by the ingress (RANGE, DISABLED, TABLE_FULL, and FULL for
+``PAGE_SHARE``) and an ERROR for BAD_KIND or BAD_CONFIG come in link order
+with respect to each other. Between a response decided by the ingress and the
+responses of a partition the order is free, also for one channel. For example,
+a LINE rejected with DISABLED and sent just before the UNLOAD of its register
+can be answered after that register's RELEASE, so the FTL must count the
+answers to its requests by host tag and not take RELEASE as the last one.
 
 Decoder header
 --------------
@@ -367,13 +376,16 @@
 one plane, UNLOAD and queued      queued and committed units are all served; RELEASE follows the last beat
 requests
 one plane, LOAD before RELEASE    ERROR LOADED; the plane state is unchanged
+one channel, CONFIG and a request the request is judged on ``CHANNEL_ENABLE`` after every earlier CONFIG on
+                                  the link
 two dies of one channel, one PHY  order of service above
 one table entry                   allocated when a LINE or PAGE is accepted, freed after its last unit's
                                   retry window or when its REJECT is sent; never shared
 one reassembly slot               allocated at grant in ring order within its kind, freed after the unit's
                                   retry window; never shared
 one decoder cycle, many channels  output order above
-the response link                 order between channels free; in order within a channel
+the response link                 order between channels free; in order within one partition's responses;
+                                  the ingress's own responses in link order, free against a partition's
 ================================= =========================================================================
 
 The ingress forwards packets to the partitions in link order over one path,
@@ -383,15 +395,59 @@
 partition that is busy for a few cycles holds the link for those cycles. A
 partition never holds the link because one die's queue is full, because that
 request is rejected with FULL. The link waits only while the request table has
-no free entry for a LINE or a PAGE within ``PAGE_SHARE``, or while the
-response path is full. The ingress holds up to 2 packets in its own buffer, so
-the link can take 2 packets beyond the last free entry before
-``ftl_req_ready`` falls.
-
-Requests for a channel whose ``CHANNEL_ENABLE`` bit is 0 are accepted and
-queued, and they hold their table entries. The FTL must set the bit again
-before such requests fill the table: a request waiting for an entry holds the
-link, and with it the CONFIG packet that would enable the channel.
+no free entry for a LINE or a PAGE within ``PAGE_SHARE`` and every
+``CHANNEL_ENABLE`` bit is 1, or while the response path is full. The ingress
+holds up to 2 packets in its own buffer, so the link can take 2 packets beyond
+the last free entry before ``ftl_req_ready`` falls.
+
+A LINE or PAGE for a channel whose ``CHANNEL_ENABLE`` bit is 0 is rejected
+with DISABLED at the ingress and takes no table entry. The ingress decides it
+against the value that every earlier CONFIG on the link has written, so a
+request right behind the CONFIG that clears or sets the bit already sees the
+new value. LOAD and UNLOAD for such a channel are taken as usual, and so are
+its RELEASE and ERROR responses. Requests that were accepted before the bit
+fell stay queued with their table entries, and the channel serves them once
+the bit is set again.
+
+A CONFIG leaves the ingress only after every earlier packet has been decided,
+and the partitions see the new bits a few cycles after that. A channel stops
+granting then, and units it granted before are still issued and complete. A
+partition takes every request that the ingress sends it, whatever its
+``cfg_enable``, and judges it as usual (NO_DIE, NOT_LOADED, FULL), so a
+request sent just before the disabling CONFIG is queued and waits for the
+enable. A request that waits for a table entry holds every later CONFIG.
+
+Because queued requests of a disabled channel keep their entries, they can
+hold the whole table. While any ``CHANNEL_ENABLE`` bit is 0, a LINE or PAGE
+that finds no free table entry is therefore rejected with TABLE_FULL instead
+of waiting, so the link never waits for an entry that only a later CONFIG can
+free. This holds even where the entries belong to enabled channels and would
+free on their own: the block does not count entries per channel. With every
+bit at 1 the request waits for an entry, as described above.
+
+The table is judged when the request reaches the head of the ingress buffer,
+which is at or after the edge at which it was taken from the link and before
+its response is offered. An entry counts as held from the edge at which its
+request was taken from the link until 24 ``clk_core`` cycles after its REJECT
+is offered or after the end of its last unit's retry window. TABLE_FULL is
+correct only if all 256 entries may have been held at some edge in that
+span, and acceptance only if one may have been free. The same span applies to
+FULL for ``PAGE_SHARE``, counting the entries held by PAGE requests. A
+request's own entry never counts for it.
+
+``rst_n`` sets every ``CHANNEL_ENABLE`` bit to 1, so after a reset no request
+is rejected with DISABLED or TABLE_FULL until a CONFIG clears a bit. A
+response that the FTL has not yet taken when ``rst_n`` falls is lost with the
+rest of the work. ``rst_dec_n`` changes neither the bits nor the responses
+waiting on the link, but it delays the freeing of table entries (units are
+sent again), so it can lead to TABLE_FULL.
+
+A channel that stays disabled with queued requests is still bound by the
+deadline rule above: once its requests have waited 8,323,072 ticks, their
+order against newer requests is no longer exact. Every rejected request costs
+a response word, so the FTL must take responses without waiting for
+``ftl_req_ready``: while a bit is 0, a full response path is the only thing
+that holds the link.
 
 Resets
 ------
@@ -479,7 +535,7 @@
 ``unit_segment[7:0]``            out   segment of the request
 ``slot_line_free``               in    returns one line slot in each ``clk_core`` cycle in which it is 1
 ``slot_page_free``               in    returns one page slot in each ``clk_core`` cycle in which it is 1
-``cfg_enable``                   in    ``CHANNEL_ENABLE`` bit of this channel
+``cfg_enable``                   in    ``CHANNEL_ENABLE`` bit of this channel; stops new grants only
 ================================ ===== ====================================================
 
 While ``rst_n`` is low, ``req_ready``, ``event_valid`` and ``unit_valid`` are 0,
