// Upset runs forked from one settled simulation
#include <cerrno>
#include <csignal>
#include <dirent.h>
#include <fcntl.h>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <map>
#include <string>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include "svdpi.h"

namespace {

double now() {
    timespec moment;
    clock_gettime(CLOCK_MONOTONIC, &moment);
    return moment.tv_sec + moment.tv_nsec * 1e-9;
}

void record(FILE* status, int job, int wait_status, double seconds) {
    if (WIFEXITED(wait_status))
        std::fprintf(status, "%d exit %d %.2f\n", job, WEXITSTATUS(wait_status), seconds);
    else if (WIFSIGNALED(wait_status))
        std::fprintf(status, "%d signal %d %.2f\n", job, WTERMSIG(wait_status), seconds);
    else
        std::fprintf(status, "%d unknown %d %.2f\n", job, wait_status, seconds);
    std::fflush(status);
}

// A forked child shares the offset of every open file with its parent and
// its siblings, so each child reopens its regular files at the offset where
// they stood at the fork (the lane file is read as the simulation runs).
bool reopen_files() {
    DIR* directory = opendir("/proc/self/fd");
    if (!directory) return false;
    bool good = true;
    while (dirent* entry = readdir(directory)) {
        int fd = std::atoi(entry->d_name);
        if (entry->d_name[0] == '.' || fd <= 2 || fd == dirfd(directory)) continue;
        struct stat info;
        if (fstat(fd, &info) != 0 || !S_ISREG(info.st_mode)) continue;
        char path[4096];
        std::string link = "/proc/self/fd/" + std::to_string(fd);
        ssize_t length = readlink(link.c_str(), path, sizeof(path) - 1);
        if (length <= 0) {
            good = false;
            continue;
        }
        path[length] = '\0';
        int flags = fcntl(fd, F_GETFL) & ~(O_CREAT | O_TRUNC | O_EXCL);
        off_t offset = lseek(fd, 0, SEEK_CUR);
        int fresh = open(path, flags);
        if (fresh < 0 || lseek(fresh, offset, SEEK_SET) != offset || dup2(fresh, fd) < 0) good = false;
        if (fresh >= 0) close(fresh);
    }
    closedir(directory);
    return good;
}

std::map<pid_t, std::pair<int, double>> running;
FILE* status = nullptr;
int started = 0;
int finished = 0;
double began = 0.0;

// Wait for one child and record how it ended.
bool collect() {
    int wait_status = 0;
    pid_t child = wait(&wait_status);
    if (child < 0) return false;
    auto found = running.find(child);
    if (found == running.end()) return true;
    record(status, found->second.first, wait_status, now() - found->second.second);
    running.erase(found);
    finished++;
    if (finished % 25 == 0) std::printf("inject: %d runs done, %.0f s\n", finished, now() - began);
    return true;
}

}  // namespace

// Fork one child for a job, after waiting until fewer than `parallel` run.
// Returns 1 in the child, with its output in run_dir/<job>/sim.log and a
// limit of limit_seconds, 0 in the parent and -1 on an error.
extern "C" int inject_fork(const char* run_dir, int job, int parallel, int limit_seconds) {
    if (!status) {
        std::string path = std::string(run_dir) + "/status.txt";
        status = std::fopen(path.c_str(), "w");
        if (!status) {
            std::printf("ERROR: cannot write %s: %s\n", path.c_str(), std::strerror(errno));
            return -1;
        }
        began = now();
    }
    while (static_cast<int>(running.size()) >= parallel)
        if (!collect()) return -1;

    std::string job_dir = std::string(run_dir) + "/" + std::to_string(job);
    mkdir(job_dir.c_str(), 0755);
    std::fflush(stdout);
    std::fflush(stderr);
    pid_t child = fork();
    if (child == 0) {
        std::fclose(status);
        std::string log = job_dir + "/sim.log";
        if (!std::freopen(log.c_str(), "w", stdout)) std::_Exit(3);
        dup2(fileno(stdout), fileno(stderr));
        if (!reopen_files()) {
            std::printf("ERROR: inject: cannot reopen the simulation's files\n");
            std::fflush(stdout);
            std::_Exit(3);
        }
        alarm(limit_seconds);
        return 1;
    }
    if (child < 0) {
        std::printf("ERROR: fork failed: %s\n", std::strerror(errno));
        return -1;
    }
    running[child] = {job, now()};
    started++;
    return 0;
}

// Wait for every child. Returns the number of children that ended.
extern "C" int inject_wait() {
    while (!running.empty())
        if (!collect()) break;
    if (status) std::fclose(status);
    status = nullptr;
    std::printf("inject: %d of %d runs ended, %.0f s after the first fork\n", finished, started, now() - began);
    std::fflush(stdout);
    return running.empty() ? finished : -1;
}
